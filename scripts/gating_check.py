#!/usr/bin/env python3
"""Judge the gating counts of one workload run against the RTL's gates."""

import argparse
import re
import sys

MEMORY_LINE = re.compile(r"^gating memory (\S+) core (\d+) access (\d+) write (\d+) edges (\d+) idle (\d+)$")
GROUP_LINE = re.compile(r"^gating group (\S+) core (\d+) load (\d+) edges (\d+) outside (\d+) idle (\d+)$")


def read_bounds(path):
    bounds = {}
    for line in open(path):
        line = line.split("#")[0].split()
        if line:
            bounds[line[0]] = int(line[1])
    return bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("log")
    parser.add_argument("--bounds", required=True)
    args = parser.parse_args()

    results = []

    def judge(ok, name, text):
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")

    expected = {}
    for line in open(args.manifest):
        kind, path = line.split()[:2]
        expected[path] = kind
    bounds = read_bounds(args.bounds)

    counts = {}
    ended = False
    bench = None
    for line in open(args.log, errors="replace"):
        line = line.rstrip("\n")
        if line in ("BENCH PASS", "BENCH FAIL"):
            bench = line
        if line == "gating monitor end":
            ended = True
            continue
        if not line.startswith("gating "):
            continue
        match = MEMORY_LINE.match(line) or GROUP_LINE.match(line)
        if not match:
            judge(False, "log", f"unparsed line '{line}'")
            continue
        kind = line.split()[1]
        path = match.group(1)
        if path in counts or expected.get(path) != kind:
            judge(False, path, f"{kind} counter not expected from the RTL, or reported twice")
            continue
        counts[path] = [int(value) for value in match.groups()[1:]]

    judge(bench == "BENCH PASS", "workload run", bench or "no closing line from the bench")
    judge(ended, "monitor", "counts printed at the end of the run" if ended else "no closing line from the monitor")

    print()
    print(f"{'macro':34} {'core':>8} {'access':>8} {'write':>8} {'edges':>8} {'idle':>6}")
    for path, kind in expected.items():
        if kind == "memory" and path in counts:
            core, access, write, edges, idle = counts[path]
            print(f"{path:34} {core:8} {access:8} {write:8} {edges:8} {idle:6}")
    groups = [path for path, kind in expected.items() if kind == "group"]
    if groups:
        print()
        print(f"{'register group':46} {'core':>8} {'load':>8} {'edges':>8} {'outside':>7} {'idle':>7} {'bound':>7} {'open':>6}")
        for path in groups:
            if path in counts:
                core, load, edges, outside, idle = counts[path]
                share = 100.0 * edges / core if core else 0.0
                bound = bounds.get(path, "-")
                print(f"{path:46} {core:8} {load:8} {edges:8} {outside:7} {idle:7} {bound:>7} {share:5.1f}%")
    print()

    for path, kind in expected.items():
        if path not in counts:
            judge(False, path, f"no {kind} counter in the log")
            continue
        if kind == "memory":
            core, access, write, edges, idle = counts[path]
            if core == 0:
                judge(False, path, "no core-clock edge seen")
            else:
                judge(idle == 0 and edges == access, path,
                      f"{edges} macro edges, {access} accesses ({write} writes), {idle} edges without access")
        else:
            core, load, edges, outside, idle = counts[path]
            if core == 0:
                judge(False, path, "no core-clock edge seen")
            else:
                judge(outside == 0 and edges <= load, path,
                      f"{edges} gated edges, {load} load cycles, {outside} edges without load")
            if path not in bounds:
                judge(False, path, "no idle-edge bound")
            else:
                judge(idle <= bounds[path], path, f"{idle} idle edges, bound {bounds[path]}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
