#!/usr/bin/env python3
"""Worst setup slack at the slow corner and worst hold slack at the fast
corner of each path group, in each mode, from a sign-off run's timing
reports (OUT/timing/MODE/CORNER/setup.rpt and hold.rpt)."""
import argparse
import pathlib
import re
import sys


def worst_by_group(report):
    worst = {}
    group = None
    for line in report.read_text().splitlines():
        found = re.match(r"\s*Path Group: (.+)$", line)
        if found:
            group = found.group(1).strip()
            continue
        found = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if found and group:
            slack = float(found.group(1))
            worst[group] = min(worst.get(group, slack), slack)
            group = None
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=pathlib.Path, help="a sign-off run's folder")
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--fast", default="ff_n40C_1v95")
    args = parser.parse_args()
    rows = []
    for mode in sorted(path.name for path in (args.signoff / "timing").iterdir() if path.is_dir()):
        setup = worst_by_group(args.signoff / "timing" / mode / args.slow / "setup.rpt")
        hold_slow = worst_by_group(args.signoff / "timing" / mode / args.slow / "hold.rpt")
        hold_fast = worst_by_group(args.signoff / "timing" / mode / args.fast / "hold.rpt")
        if not setup or not hold_fast:
            sys.exit(f"no path group read in {mode}")
        for group in sorted(set(setup) | set(hold_fast)):
            holds = [value for value in (hold_slow.get(group), hold_fast.get(group)) if value is not None]
            hold = min(holds) if holds else None
            rows.append((mode, group, setup.get(group), hold))
    print(f"{'mode':6} {'group':14} {'setup ns':>9} {'hold ns':>8}")
    for mode, group, setup, hold in rows:
        setup_text = f"{setup:+9.3f}" if setup is not None else f"{'-':>9}"
        hold_text = f"{hold:+8.3f}" if hold is not None else f"{'-':>8}"
        print(f"{mode:6} {group:14} {setup_text} {hold_text}")


if __name__ == "__main__":
    main()
