#!/usr/bin/env python3
"""Merges the simulator's coverage point files of several benches and reports line and branch coverage of the RTL.

python3 scripts/coverage_merge.py --group LABEL FILE... [--group LABEL FILE...] [--reference TEXT]
    [--left-out TEXT]... [--out REPORT]

The first group is the base, and each later group is added to what came before. Points are merged by
their place in the source (file, line, column, kind and arm), over every instance and every run, and
only points in rtl/ are counted. A line point is one statement block and a branch point one arm of an
if or a conditional operator, as the simulator places them. A group file that is missing, empty,
holds an unparsed line or no point in rtl/ fails the merge.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POINT = re.compile(r"^C '(.*)' (\d+)$")
KINDS = ("line", "branch")


def read_points(path):
    points = {}
    text = path.read_text(errors="replace") if path.exists() else None
    if text is None:
        return None, "missing"
    lines = text.splitlines()
    if not lines:
        return None, "empty"
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = POINT.match(line)
        if not match:
            return None, f"line {number} unparsed: {line[:60]!r}"
        fields = {}
        for pair in match.group(1).split("\x01"):
            if pair:
                key, _, value = pair.partition("\x02")
                fields[key] = value
        if fields.get("t") not in KINDS or "f" not in fields or "l" not in fields:
            continue
        name = fields["f"]
        if Path(name).is_absolute():
            try:
                name = str(Path(name).resolve().relative_to(ROOT))
            except ValueError:
                continue
        if not name.startswith("rtl/"):
            continue
        key = (name, int(fields["l"]), int(fields.get("n", 0)), fields["t"], fields.get("o", ""))
        points[key] = points.get(key, 0) + int(match.group(2))
    if not points:
        return None, "no point in rtl/"
    return points, f"{len(points)} points in rtl/"


def figures(points, kind):
    total = [key for key in points if key[3] == kind]
    covered = [key for key in total if points[key] > 0]
    percent = 100.0 * len(covered) / len(total) if total else 0.0
    return len(covered), len(total), percent


def describe(key):
    return f"{key[0]}:{key[1]} column {key[2]} {key[3]} {key[4]}".rstrip()


def main():
    parser = argparse.ArgumentParser(description="merge coverage point files")
    parser.add_argument("--group", nargs="+", action="append", required=True, metavar=("LABEL", "FILE"))
    parser.add_argument("--reference", default=None, help="the sign-off's figure for the base group")
    parser.add_argument("--left-out", action="append", default=[], help="a bench that the merge leaves out")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    report = []
    passed = 0
    failed = 0
    merged = {}
    rows = []
    alone = []
    base = None

    for group in args.group:
        label, files = group[0], group[1:]
        own = {}
        if not files:
            report.append(f"FAIL  {label}: no point file given")
            failed += 1
            continue
        for name in files:
            points, text = read_points(Path(name))
            if points is None:
                report.append(f"FAIL  read {name}: {text}")
                failed += 1
                continue
            report.append(f"pass  read {name}: {text}")
            passed += 1
            for key, count in points.items():
                merged[key] = merged.get(key, 0) + count
                own[key] = own.get(key, 0) + count
        alone.append((label, own))
        if base is None:
            base = dict(merged)
        rows.append((label, len(files), dict(merged)))

    if failed == 0 and base is not None:
        report.append("")
        report.append(f"{'merged up to':<26}{'files':>6}  {'lines':>24}  {'branches':>24}")
        for index, (label, count, points) in enumerate(rows):
            label = label if index == 0 else "+ " + label
            cells = []
            for kind in KINDS:
                covered, total, percent = figures(points, kind)
                cells.append(f"{covered:>5} of {total:>5} {percent:7.2f}%")
            report.append(f"{label:<26}{count:>6}  {cells[0]:>24}  {cells[1]:>24}")
        if args.reference:
            report.append(f"sign-off figure of {rows[0][0]} alone, by its own count: {args.reference}")

        gained = sorted(key for key, count in merged.items() if count > 0 and base.get(key, 0) == 0)
        report.append("")
        for label, own in alone[1:]:
            count = sum(1 for key, value in own.items() if value > 0 and base.get(key, 0) == 0)
            report.append(f"{label} alone covers {count} points that {rows[0][0]} does not")
        report.append(f"points that the later groups cover and {rows[0][0]} does not: {len(gained)}")
        report.extend("  " + describe(key) for key in gained)
        missed = sorted(key for key, count in merged.items() if count == 0)
        report.append(f"points that no group covers: {len(missed)}")
        report.extend("  " + describe(key) for key in missed)
        for kind in KINDS:
            covered, total, percent = figures(merged, kind)
            report.append(f"info  merged {kind} coverage {percent:.2f}% ({covered} of {total})")

    if args.left_out:
        report.append("")
        report.append("left out of the merge:")
        report.extend("  " + text for text in args.left_out)

    report.append(f"{passed} passed, {failed} failed")
    text = "\n".join(report) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
