#!/usr/bin/env python3
"""Runs every run of the further benches that a sign-off configuration lists
([[extra_bench]]) with a given command, and judges their logs.

python3 scripts/extra_runs.py --out DIR [--jobs N] [--config TOML] [--rtl DIR] [--expect-fail] -- COMMAND...

In COMMAND, {top} stands for the bench's top, {files} for the design's RTL
files (from --rtl when given) and the bench's files, and {plusargs} for the
run's plusargs. A run passes when it exits with 0 and its log ends with BENCH
PASS and holds no BENCH FAIL. With --expect-fail every run must fail.
"""

import argparse
import json
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the memory model reports every access, which the logs leave out
MEMORY = (" Reading ", " Writing ")


def runs(config, rtl):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(Path(rtl) / Path(f).name) if rtl else f for f in design["files"]]
    benches = tomllib.loads((ROOT / config).read_text()).get("extra_bench", [])
    for bench in benches:
        for index, plusargs in enumerate(bench["plusargs"]):
            name = f"{bench['top']}_{index:02d}"
            yield name, bench["top"], " ".join(sources + bench["files"]), plusargs


def run_one(command, out, name, top, files, plusargs):
    words = " ".join(command).format(top=top, files=files, plusargs=plusargs)
    log = out / (name + ".log")
    start = time.monotonic()
    done = subprocess.run(words, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    lines = [line for line in done.stdout.decode(errors="replace").splitlines() if not any(m in line for m in MEMORY)]
    log.write_text("\n".join(lines) + "\n")
    closing = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    passed = done.returncode == 0 and closing[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in closing
    first_error = next((line for line in lines if line.startswith(("ERROR", "%Error"))), "no closing line" if not closing else "")
    return name, plusargs, passed, seconds, first_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--config", default="signoff/baradero_sce.toml")
    parser.add_argument("--rtl")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    args.out.mkdir(parents=True, exist_ok=True)
    todo = list(runs(args.config, args.rtl))
    if not todo:
        print(f"FAIL  no [[extra_bench]] run in {args.config}")
        print("0 passed, 1 failed")
        return 1

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(command, args.out, *run), todo))

    passed = failed = 0
    for name, plusargs, ok, seconds, error in results:
        if ok != args.expect_fail:
            passed += 1
            word = "fails as it must" if args.expect_fail else "passes"
            print(f"pass  {name} ({plusargs}) {word} in {seconds:.1f} s{': ' + error if args.expect_fail else ''}")
        else:
            failed += 1
            print(f"FAIL  {name} ({plusargs}): {'passed' if ok else error}, see {args.out / (name + '.log')}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
