#!/usr/bin/env python3
"""Sweeps the burst start position of restart runs and reports each run's lock and cycles.

python3 scripts/restart_search.py --out DIR [--jobs N] --sweep RUN:FIRST-LAST ... -- COMMAND...

Each point is COMMAND +test=restart +restart=RUN +restart_position=P. The worst point of a sweep is
the one with the latest lock in samples; its core cycles are given beside it.
"""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MEMORY = re.compile(rb"^ *[0-9]+ (Reading|Writing) ")


def run_point(command, out, name, position):
    log = out / f"{name}_{position}.log"
    process = subprocess.run(command + ["+test=restart", f"+restart={name}", f"+restart_position={position}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    log.write_bytes(b"".join(line for line in process.stdout.splitlines(keepends=True) if not MEMORY.match(line)))
    return read_point(log)


def read_point(log):
    point = {"errors": []}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("RESTART "):
            for field in line.split()[2:]:
                key, _, value = field.partition("=")
                if key != "errors":
                    point[key] = value
        elif line.startswith("ERROR"):
            point["errors"].append(line.split(": ", 1)[-1])
    return point


def main():
    parser = argparse.ArgumentParser(description="sweep restart positions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--sweep", action="append", required=True, help="RUN:FIRST-LAST")
    parser.add_argument("--judge-only", action="store_true", help="read the logs of an earlier sweep")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    points = []
    for sweep in args.sweep:
        name, _, span = sweep.partition(":")
        first, _, last = span.partition("-")
        points += [(name, position) for position in range(int(first), int(last) + 1)]
    if args.judge_only:
        results = [read_point(out / f"{name}_{position}.log") for name, position in points]
    else:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda point: run_point(command, out, *point), points))

    failed = 0
    worst = {}
    for (name, position), result in zip(points, results):
        if "lock" not in result or float(result["lock"]) < 0:
            print(f"FAIL  {name} position {position}: no lock reported ({'; '.join(result['errors'][:2]) or 'no RESTART line'})")
            failed += 1
            continue
        other = [error for error in result["errors"] if not re.match(r"(lock \d+ samples after burst start|the run took)", error)]
        print(f"info  {name} position {position} (reached {result['position']}, off {result['off']}): "
              f"lock {result['lock']} of {result['bound']} samples, {result['cycles']} core cycles"
              + (f", other errors: {'; '.join(other[:2])}" if other else ""))
        if other:
            failed += 1
        if name not in worst or float(result["lock"]) > float(worst[name][1]["lock"]):
            worst[name] = (position, result)
    for name, (position, result) in worst.items():
        print(f"info  worst of {name}: position {position}, lock {result['lock']} of {result['bound']} samples, "
              f"{result['cycles']} core cycles")
    print(f"{len(points) - failed} passed, {failed} failed")
    return 0 if failed == 0 and points else 1


if __name__ == "__main__":
    sys.exit(main())
