#!/usr/bin/env python3
"""Slew estimates of the metal-only ECO's nets from placement, and their
comparison with the routed figures.

usage: eco_slew.py compare ESTIMATE ROUTED OUT
"""
import bisect
import re
import sys

# Each net is one lumped load on its driver. A new net's wire is the half
# perimeter of its pins times the mean ratio of a rectilinear Steiner tree
# to it for that many pins; a base net keeps the wire capacitance of the
# base's extraction at ss, and each new load adds a branch from the
# nearest of its pins. Wire is taken at the platform's per-um figure for
# met2 and met3 (the flow's signal wire layers), and the slew at every pin
# is that of the driver's output from the ss_100C_1v60 transition table,
# the worse of rise and fall over its arcs. The wire's resistance is left
# out: 300 um of met2 adds about 15 ps.
WIRE_CAPACITANCE = (1.36233e-4 + 2.14962e-4) / 2
STEINER_RATIO = [(1, 1.0), (3, 1.0), (4, 1.08), (5, 1.15), (6, 1.22), (7, 1.28), (8, 1.34), (9, 1.40),
                 (10, 1.45), (15, 1.69), (20, 1.89), (30, 2.20), (50, 2.70), (100, 3.50)]
# Input slew where the estimate does not carry one. The base meets the
# 0.5 ns limit on every pin, so the limit bounds it.
UNKNOWN_INPUT_SLEW = 0.5
LIMIT = 0.5
# With base nets on their routed capacitance and base drivers' input slew
# taken one stage back, the estimates of the release 1.3.1 change lay
# within -0.069 and +0.046 ns of the routed figures over 52 nets, so the
# mapping is held to the limit itself; the routed comparison at the end of
# the stage and the sign-off judge the limit again.
BOUND = LIMIT


def steiner_ratio(pins):
    for (low, low_ratio), (high, high_ratio) in zip(STEINER_RATIO, STEINER_RATIO[1:]):
        if pins <= high:
            return low_ratio + (high_ratio - low_ratio) * (max(pins, low) - low) / (high - low)
    return STEINER_RATIO[-1][1]


def wire_length(points):
    if len(points) < 2:
        return 0.0
    span = (max(p[0] for p in points) - min(p[0] for p in points)
            + max(p[1] for p in points) - min(p[1] for p in points))
    return span * steiner_ratio(len(points))


class Table:
    def __init__(self, index_1, index_2, values):
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values

    def look_up(self, slew, load):
        """Bilinear, extrapolated beyond the table's edges."""
        def bracket(index, value):
            at = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            return at - 1, at, (value - index[at - 1]) / (index[at] - index[at - 1])
        i0, i1, fi = bracket(self.index_1, slew)
        j0, j1, fj = bracket(self.index_2, load)
        v = self.values
        low = v[i0][j0] + (v[i0][j1] - v[i0][j0]) * fj
        high = v[i1][j0] + (v[i1][j1] - v[i1][j0]) * fj
        return low + (high - low) * fi


class Pin:
    def __init__(self):
        self.capacitance = 0.0
        self.max_capacitance = None
        self.transitions = []


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def group_end(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at
    raise ValueError("unbalanced Liberty group")


class Library:
    """Pin capacitances and output transition tables of the cells asked for."""

    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), self.text)
        if match is None:
            raise SystemExit(f"{name}: not in the slow corner's Liberty")
        body = self.text[match.end() - 1:group_end(self.text, match.end() - 1) + 1]
        pins = {}
        for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            # a scan flop's test_cell repeats its pins without tables
            if pin_match.group(1) in pins:
                continue
            start = pin_match.end() - 1
            pin_body = body[start:group_end(body, start) + 1]
            pin = Pin()
            outer = pin_body[1:-1]
            while "{" in outer:
                outer = re.sub(r"\{[^{}]*\}", "", outer)
            found = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", outer)
            if found:
                pin.capacitance = float(found.group(1))
            found = re.search(r"\n\s*max_capacitance\s*:\s*([\d.eE+-]+)", outer)
            if found:
                pin.max_capacitance = float(found.group(1))
            for timing in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", pin_body):
                timing_body = pin_body[timing.end() - 1:group_end(pin_body, timing.end() - 1) + 1]
                for kind in ("rise_transition", "fall_transition"):
                    table = re.search(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', timing_body, re.S)
                    if not table:
                        continue
                    index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(1)).group(1))
                    index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table.group(1)).group(1))
                    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S).group(1))
                    pin.transitions.append(Table(index_1, index_2, [numbers(row) for row in rows]))
            pins[pin_match.group(1)] = pin
        self.cells[name] = pins
        return pins

    def capacitance(self, cell, pin):
        return self.cell(cell)[pin].capacitance

    def transition(self, cell, pin, slew, load):
        tables = self.cell(cell)[pin].transitions
        if not tables:
            raise SystemExit(f"{cell}/{pin}: no transition table")
        return max(table.look_up(slew, load) for table in tables)


def read_table(path):
    rows = {}
    for line in open(path):
        if not line.strip() or line.startswith("#") or line.startswith("net "):
            continue
        words = line.split()
        rows[words[0]] = words
    return rows


def compare(estimate_path, routed_path, out_path):
    """One row a net: the estimate, the routed worst pin slew at ss and the
    error; a net that the routed timing did not give fails."""
    estimates = read_table(estimate_path)
    routed = {}
    for line in open(routed_path):
        words = line.split()
        if len(words) == 3 and words[0] != "net":
            routed[words[0]] = (words[1], words[2])
    lines = [f"{'net':34} {'driver':34} {'wire um':>8} {'estimate':>9} {'routed':>8} {'error':>7}  worst pin"]
    missing = []
    worst_routed = 0.0
    errors = []
    for net, words in estimates.items():
        estimate = float(words[-1])
        if net not in routed or routed[net][1] == "none":
            missing.append(net)
            lines.append(f"{net:34} {words[1]:34} {words[3]:>8} {estimate:9.3f} {'none':>8}")
            continue
        value = float(routed[net][1])
        worst_routed = max(worst_routed, value)
        errors.append(estimate - value)
        lines.append(f"{net:34} {words[1]:34} {words[3]:>8} {estimate:9.3f} {value:8.3f} {estimate - value:+7.3f}  {routed[net][0]}")
    lines.append("")
    lines.append(f"{len(estimates)} nets, worst routed slew {worst_routed:.3f} ns at ss, "
                 f"estimate minus routed {min(errors or [0]):+.3f} to {max(errors or [0]):+.3f} ns")
    if missing:
        lines.append(f"FAIL  no routed slew for {len(missing)} nets: {' '.join(missing)}")
    if worst_routed > LIMIT:
        lines.append(f"FAIL  routed slew {worst_routed:.3f} ns over the {LIMIT} ns limit")
    open(out_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines[-3:] if line))
    return 1 if missing or worst_routed > LIMIT else 0


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] != "compare":
        sys.exit(__doc__)
    sys.exit(compare(*sys.argv[2:]))
