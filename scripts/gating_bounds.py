#!/usr/bin/env python3
"""Write the idle-edge bound of every register group from a design run.

The bound is the run's idle edges plus a margin of 2% of the group's load
cycles, at least 8 edges, so that a change of the design that moves a few
edges does not fail the check, while an enable widened by more than that does.
"""

import argparse
import math
import re

GROUP_LINE = re.compile(r"^gating group (\S+) core (\d+) load (\d+) edges (\d+) outside (\d+) idle (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = ["# idle-edge bound of each register group in the workload run",
             f"# written by scripts/gating_bounds.py from a design run ({args.log}),",
             "# the run's idle edges plus 2% of its load cycles, at least 8"]
    for line in open(args.log):
        match = GROUP_LINE.match(line.strip())
        if match:
            load = int(match.group(3))
            idle = int(match.group(6))
            lines.append(f"{match.group(1)} {idle + max(8, math.ceil(0.02 * load))}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
