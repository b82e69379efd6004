#!/usr/bin/env python3
"""Runs the bench's twelve runs with a given command and judges their logs.

python3 scripts/speed_runs.py --out DIR [--jobs N] [--expect-fail RUNS] [--only RUNS] [--per-run WORDS] -- COMMAND...

Each run is COMMAND followed by its plusarg from design.json and by WORDS, in which {} stands for the
run's name. A run passes when it exits with 0 and its log ends with BENCH PASS and holds no BENCH
FAIL. --only keeps the named runs. A failing run whose every error is covered by a key of
signoff/pending is shown as a listed miss. With --expect-fail, the runs named there must fail and
the others are shown as information.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the memory model reports every access, which the logs leave out
MEMORY = re.compile(rb"^ *[0-9]+ (Reading|Writing) ")

# A failing run is a listed miss when signoff/pending holds the key and the pattern covers each error.
MISSES = {}


def pending_keys():
    lines = (ROOT / "signoff" / "pending").read_text().splitlines()
    return {line.split()[0] for line in lines if line.strip()}


def listed_miss(out, name):
    log = out / (name + ".log")
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
    closing = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    keys = pending_keys()
    for key, (run, pattern) in MISSES.items():
        if key in keys and run == name and errors and closing == ["BENCH FAIL"] and all(pattern.search(e) for e in errors):
            return key
    return None


def plusargs():
    return json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]


def name_of(plusarg):
    return plusarg.split()[0].split("=", 1)[1]


def run_one(command, plusarg, after, out):
    name = name_of(plusarg)
    log = out / (name + ".log")
    words = [word.replace("{}", name) for word in after]
    start = time.monotonic()
    process = subprocess.run(command + plusarg.split() + words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    kept = [line for line in process.stdout.splitlines(keepends=True) if not MEMORY.match(line)]
    log.write_bytes(b"".join(kept))
    (out / (name + ".seconds")).write_text(f"{seconds:.1f}\n")
    (out / (name + ".status")).write_text(f"{process.returncode}\n")
    return process.returncode


def verdict(out, name):
    log = out / (name + ".log")
    if not log.exists():
        return False, "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    closing = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
    status = out / (name + ".status")
    code = status.read_text().strip() if status.exists() else "not recorded"
    if code != "0" and not errors:
        return False, f"exit status {code}"
    if closing == ["BENCH PASS"] and not errors:
        return True, "BENCH PASS"
    if errors:
        return False, errors[0]
    return False, closing[-1] if closing else "no closing line"


def main():
    parser = argparse.ArgumentParser(description="run and judge the bench's twelve runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--expect-fail", default=None, help="comma-separated runs that must fail")
    parser.add_argument("--only", default=None, help="comma-separated runs to run and judge")
    parser.add_argument("--per-run", default="", help="words after each run's plusarg, {} its name")
    parser.add_argument("--judge-only", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = plusargs()
    names = {name_of(plusarg) for plusarg in runs}
    only = set(args.only.split(",")) if args.only is not None else names
    runs = [plusarg for plusarg in runs if name_of(plusarg) in only]
    after = args.per_run.split()

    if not args.judge_only:
        if not command:
            parser.error("a command is needed")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda plusarg: run_one(command, plusarg, after, out), runs))

    expected = set(args.expect_fail.split(",")) if args.expect_fail is not None else None
    unknown = ((expected or set()) | only) - names
    left_out = (expected or set()) - only - unknown
    passed = 0
    failed = 0
    for name in sorted(unknown):
        print(f"FAIL  {name}: not a run of the bench")
        failed += 1
    for name in sorted(left_out):
        print(f"FAIL  {name}: expected to fail but not run")
        failed += 1
    for plusarg in runs:
        name = name_of(plusarg)
        ok, text = verdict(out, name)
        timing = out / (name + ".seconds")
        seconds = timing.read_text().strip() + " s" if timing.exists() else "time not taken"
        if expected is None:
            key = None if ok else listed_miss(out, name)
            if key:
                print(f"info  {name:<14} {seconds:>8}  listed miss {key}: {text}")
                continue
            good = ok
            line = f"{name:<14} {seconds:>8}  {text}"
        elif name in expected:
            good = not ok
            line = f"{name:<14} {seconds:>8}  {'fails: ' + text if not ok else 'passes, a failure was expected'}"
        else:
            print(f"info  {name:<14} {seconds:>8}  {'passes' if ok else 'fails: ' + text}")
            continue
        print(("pass  " if good else "FAIL  ") + line)
        if good:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
