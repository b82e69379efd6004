#!/usr/bin/env python3
"""Where the global route's overflowed gcell edges lie, and what stands there.

usage: overflow_map.py CONGESTION_RPT DEF CELL_LEF... [--wide NETS] [--png FILE [--window X0 Y0 X1 Y1] [--before RPT]]

The picture shows the cells' density in grey, macros in blue, the clock
tree's trunk, taps, feeds, gates and their delay cells in green, and the
overflowed edges in red; those of an earlier report given with --before
are drawn first, in yellow.
"""

import re
import struct
import sys
import zlib

GCELL = 6.9
CLUSTER_REACH = 3


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    cells, pins = [], []
    units = 1000.0
    section = None
    text = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            text += " " + line.strip()
            if line.rstrip().endswith(";"):
                item = text.split()
                text = ""
                if section == "COMPONENTS":
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(item))
                    if place:
                        cells.append((item[1], item[2], place.group(1), int(place.group(2)) / units,
                                       int(place.group(3)) / units))
                else:
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(item))
                    if place:
                        pins.append((item[1], int(place.group(2)) / units, int(place.group(3)) / units))
    return cells, pins


def read_congestion(path):
    pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) "
                         r"usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = []
    for match in pattern.finditer(open(path).read()):
        direction, nets, capacity, usage, over, x0, y0, x1, y1 = match.groups()
        edges.append({"dir": direction[0], "nets": [n[4:] for n in nets.split()], "capacity": int(capacity),
                      "usage": int(usage), "over": int(over), "x": float(x0), "y": float(y0),
                      "box": (float(x0), float(y0), float(x1), float(y1))})
    return edges


def clusters_of(edges):
    groups = []
    for edge in edges:
        near = [g for g in groups if any(abs(edge["x"] - e["x"]) <= CLUSTER_REACH * GCELL + 0.01 and
                                         abs(edge["y"] - e["y"]) <= CLUSTER_REACH * GCELL + 0.01 for e in g)]
        merged = [edge]
        for group in near:
            merged += group
            groups.remove(group)
        groups.append(merged)
    return sorted(groups, key=lambda g: min(e["x"] for e in g))


def cell_class(name, master):
    if "sky130_sram" in master:
        return "macro"
    if name.startswith(("clk_core_trunk", "clk_core_root")):
        return "trunk node"
    if name.startswith("clk_core_tap_"):
        return "tap"
    if name.startswith("clk_core_gates_"):
        return "gate feed"
    if name.startswith(("clk_core_delay", "gate_delay_", "clk_core_free")):
        return "clock delay cell"
    if "sdlclkp" in master:
        return "gate copy" if "_copy" in name else "unit gate"
    if name.startswith(("clkbuf_", "clkload")):
        return "tree buffer"
    if "conb_1" in master:
        return "tie cell"
    if re.search(r"__(tapvpwrvgnd|decap|fill|diode)", master):
        return "physical"
    if re.search(r"__(s?df|dfx|dfr|dfb|sdf)", master):
        return "flop"
    return "logic"


def unit_of(net):
    name = net.replace("\\", "")
    if name.startswith(("clknet", "clk_core", "gate_delay")):
        return "clock"
    if name.startswith("net"):
        return "repair or port buffer"
    return name.split(".")[0]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def draw(path, edges, cells, sizes, die, window=None, before=()):
    scale = 2.5
    x_low, y_low, x_high, y_high = window or (0.0, 0.0, die[0], die[1])
    if window:
        scale = (x_high - x_low) / 1600.0
    width = int((x_high - x_low) / scale) + 1
    height = int((y_high - y_low) / scale) + 1
    density = [0.0] * (width * height)
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int((y_high - y1) / scale)), min(height, int((y_high - y0) / scale) + 1)):
            for px in range(max(0, int((x0 - x_low) / scale)), min(width, int((x1 - x_low) / scale) + 1)):
                pixels[3 * (py * width + px):3 * (py * width + px) + 3] = bytes(colour)

    marked = []
    for name, master, status, x, y in cells:
        w, h = sizes.get(master, (0.46, 2.72))
        kind = cell_class(name, master)
        if kind == "macro":
            paint(x, y, x + w, y + h, (200, 210, 235))
            continue
        if kind in ("physical",):
            continue
        if kind in ("trunk node", "tap", "gate feed", "gate copy", "unit gate", "clock delay cell"):
            marked.append((x, y, x + w, y + h))
        px, py = int((x + w / 2 - x_low) / scale), int((y_high - y - h / 2) / scale)
        if 0 <= px < width and 0 <= py < height:
            density[py * width + px] += w * h
    full = scale * scale
    for index, area in enumerate(density):
        if area > 0:
            level = int(255 - 200 * min(1.0, area / full))
            pixels[3 * index:3 * index + 3] = bytes((level, level, level))
    for box in marked:
        paint(box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1, (0, 150, 0))
    for edge in before:
        paint(*edge["box"], (245, 200, 0))
    for edge in edges:
        paint(*edge["box"], (220, 0, 0))
    write_png(path, width, height, pixels)


def main():
    args = sys.argv[1:]
    png = None
    window = None
    if "--png" in args:
        png = args[args.index("--png") + 1]
        del args[args.index("--png"):args.index("--png") + 2]
    wide = set()
    if "--wide" in args:
        at = args.index("--wide")
        wide = {line.split()[0].replace("\\", "") for line in open(args[at + 1]) if line.strip()}
        del args[at:at + 2]
    before = ()
    if "--before" in args:
        at = args.index("--before")
        before = read_congestion(args[at + 1])
        del args[at:at + 2]
    if "--window" in args:
        at = args.index("--window")
        window = tuple(float(v) for v in args[at + 1:at + 5])
        del args[at:at + 5]
    report, def_file, lefs = args[0], args[1], args[2:]
    edges = read_congestion(report)
    cells, pins = read_def(def_file)
    sizes = read_sizes(lefs)
    listed = open(report).read().count("violation type:")
    if listed != len(edges):
        sys.exit(f"{report}: {listed} entries, {len(edges)} read")

    for edge in edges:
        edge["wide"] = sum(net.replace("\\", "") in wide for net in edge["nets"])
    over = sum(e["over"] for e in edges)
    if wide:
        print(f"{sum(e['wide'] > 0 for e in edges)} of the edges carry nets with a non-default rule")
    print(f"{len(edges)} overflowed gcell edges in the report, {over} tracks over, "
          f"{sum(e['dir'] == 'H' for e in edges)} horizontal, {sum(e['dir'] == 'V' for e in edges)} vertical")
    macros = [(n, x, y, *sizes[m]) for n, m, s, x, y in cells if "sky130_sram" in m]
    structure = [(n, cell_class(n, m), x, y) for n, m, s, x, y in cells
                 if cell_class(n, m) in ("trunk node", "tap", "gate feed")]
    for number, group in enumerate(clusters_of(edges), 1):
        x0 = min(e["box"][0] for e in group)
        y0 = min(e["box"][1] for e in group)
        x1 = max(e["box"][2] for e in group)
        y1 = max(e["box"][3] for e in group)
        print(f"\ncluster {number}: {len(group)} edges ({sum(e['dir'] == 'H' for e in group)} H, "
              f"{sum(e['dir'] == 'V' for e in group)} V), {sum(e['over'] for e in group)} tracks, "
              f"x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f} um")
        kinds = {}
        area = 0.0
        for name, master, status, x, y in cells:
            w, h = sizes.get(master, (0.46, 2.72))
            if x + w < x0 or x > x1 or y + h < y0 or y > y1:
                continue
            kind = cell_class(name, master)
            kinds[kind] = kinds.get(kind, 0) + 1
            if kind not in ("macro", "physical"):
                area += (min(x + w, x1) - max(x, x0)) * (min(y + h, y1) - max(y, y0))
        print("  cells in it: " + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)))
        print(f"  {100 * area / ((x1 - x0) * (y1 - y0)):.0f}% of its area in logic and clock cells")
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = sorted(structure, key=lambda s: abs(s[2] - cx) + abs(s[3] - cy))[:3]
        print("  nearest clock structure: " + ", ".join(f"{n} ({k}) at {abs(x - cx):.0f}, {abs(y - cy):.0f} um"
                                                     for n, k, x, y in nearest))
        gap = min((max(mx - cx, cx - mx - w, 0) + max(my - cy, cy - my - h, 0), n) for n, mx, my, w, h in macros)
        print(f"  nearest macro: {gap[1]} at {gap[0]:.0f} um")
        pin = min((abs(px - cx) + abs(py - cy), n) for n, px, py in pins)
        print(f"  nearest pin: {pin[1]} at {pin[0]:.0f} um")
        units = {}
        for edge in group:
            for net in edge["nets"]:
                units[unit_of(net)] = units.get(unit_of(net), 0) + 1
        if wide:
            print(f"  {sum(e['wide'] > 0 for e in group)} edges carry wide-rule nets, "
                  f"{sum(e['wide'] for e in group)} such nets in all")
        print("  nets through its edges: " + ", ".join(f"{units[u]} {u}" for u in sorted(units, key=lambda u: -units[u])))
    if png:
        die = (max(x for n, m, s, x, y in cells) + 20, max(y for n, m, s, x, y in cells) + 20)
        draw(png, edges, cells, sizes, die, window, before)


main()
