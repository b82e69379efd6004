#!/usr/bin/env python3
"""Where placement put each unit: cell count, area, middle and the box
that holds 80% of its cells, and the band's density by strip of 100 um.

usage: unit_places.py PLACED.def CELLS.lef
"""

import re
import sys
from collections import defaultdict


def read_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*MACRO (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = float(match.group(1)) * float(match.group(2))
    return sizes


def share(values, part):
    values = sorted(values)
    low = values[int(len(values) * (1 - part) / 2)]
    high = values[min(len(values) - 1, int(len(values) * (1 + part) / 2))]
    return low, high


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    sizes = read_sizes(sys.argv[2])
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = defaultdict(list)
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
        if master not in sizes:
            macros.append((x, y))
            continue
        if re.search(r"tap|fill|decap", master):
            continue
        unit = name.split(".")[0] if name.startswith("u_") else "other"
        cells[unit].append((x, y, sizes[master]))
    print(f"{'unit':16} {'cells':>6} {'area um2':>9} {'middle x, y (um)':>17} {'80% of cells in x':>18} {'and y':>12}")
    for unit in sorted(cells, key=lambda name: -len(cells[name])):
        items = cells[unit]
        xs = [item[0] for item in items]
        ys = [item[1] for item in items]
        area = sum(item[2] for item in items)
        x0, x1 = share(xs, 0.8)
        y0, y1 = share(ys, 0.8)
        middle = f"{sorted(xs)[len(xs) // 2]:.0f}, {sorted(ys)[len(ys) // 2]:.0f}"
        print(f"{unit:16} {len(items):6d} {area:9.0f} {middle:>17} {x0:8.0f} to {x1:5.0f} {y0:5.0f} to {y1:4.0f}")
    if not macros:
        return
    everything = [item for items in cells.values() for item in items]
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    width = int(die.group(3)) / units
    strips = defaultdict(float)
    for x, y, area in everything:
        strips[int(x // 100)] += area
    print("cell area by strip of 100 um along x (um2):")
    print(" ".join(f"{int(strips[index])}" for index in range(int(width // 100) + 1)))


if __name__ == "__main__":
    main()
