#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SHIFT = 200000

SETTINGS_QUERY = r"""
source [lindex $argv 0]
puts [list $row_height $sram $sram_lef [info exists spare_register_point] [info exists spare_trunk_point]]
if {[llength $argv] == 3} {
  set rows [spare_band_rows [lindex $argv 1]]
  puts [list $rows [spare_band_columns [lindex $argv 2] [expr {[lindex $argv 1] / $rows}]]]
}
"""


def settings(path, *values):
    result = subprocess.run(["tclsh", "/dev/stdin", path, *map(str, values)], input=SETTINGS_QUERY,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cannot read the settings {path}: {result.stderr.strip()}")
    return [line.split() for line in result.stdout.splitlines()]


def macro_size(lef_path, name):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(r"^\s*MACRO\s+" + re.escape(name) + r"\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)
    if match is None:
        sys.exit(f"no SIZE of {name} in {lef_path}")
    return round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000)


def read_def(path, sram):
    rows = []
    macros = []
    groups = set()
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(2) == sram:
                macros.append((int(match.group(3)), int(match.group(4))))
            match = re.match(r"\s*- spare_g(\d+)_", line)
            if match:
                groups.add(int(match.group(1)))
            if line.startswith("END COMPONENTS"):
                break
    if units != 1000 or not rows or not macros or not groups:
        sys.exit(f"{path}: units {units}, {len(rows)} rows, {len(macros)} macros of {sram}, {len(groups)} spare groups")
    return rows, macros, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("role", choices=["band", "register"])
    parser.add_argument("--settings", default=os.environ.get("CHECK_SETTINGS", "flow/settings.tcl"))
    args = parser.parse_args()

    row_height, sram, sram_lef, register_point, trunk_point = settings(args.settings)[0]
    rows, macros, groups = read_def(args.source, sram)
    if groups != set(range(len(groups))):
        sys.exit(f"{args.source}: spare groups are not numbered 0 to {len(groups) - 1}")
    width, height = macro_size(sram_lef, sram)

    # the band lies between the macro rows, and the core is the rows' extent
    core_lx = min(row[0] for row in rows)
    core_ux = max(row[2] for row in rows)
    core_ly = min(row[1] for row in rows)
    core_uy = max(row[1] for row in rows) + round(float(row_height) * 1000)
    middle = (core_ly + core_uy) / 2
    band_ly = max(y + height for x, y in macros if y + height / 2 < middle)
    band_uy = min(y for x, y in macros if y + height / 2 > middle)
    band_rows, band_columns = (int(value) for value in
                               settings(args.settings, (band_uy - band_ly) / 1000, (core_ux - core_lx) / 1000)[1])

    # The floorplan numbers the groups along the band's rows, every other
    # row running back west, then down the channel columns, then the
    # register point and the trunk point where the outline sets them.
    if args.role == "band":
        row = band_rows // 2
        column = (band_columns - 1) // 2
        index = row * band_columns + (band_columns - 1 - column if row % 2 else column)
    else:
        if register_point != "1":
            sys.exit(f"{args.settings}: the outline sets no register point, so no group to move")
        index = len(groups) - 1 - (trunk_point == "1")
    group = f"spare_g{index:03d}_"

    moved = 0
    with open(args.source) as handle, open(args.target, "w") as out:
        for line in handle:
            match = re.match(r"(\s*- " + group + r"\S+ \S+ \+ \w+ \( )(-?\d+)( -?\d+ \).*)", line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + SHIFT}{match.group(3)}\n"
                moved += 1
            out.write(line)
    if not moved:
        sys.exit(f"no cell of {group}* in {args.source}")
    print(f"{args.role} group {group[:-1]} of {len(groups)} (band {band_rows} x {band_columns}): "
          f"moved {moved} cells by {SHIFT / 1000:.0f} um")


if __name__ == "__main__":
    main()
