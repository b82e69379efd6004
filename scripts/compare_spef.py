#!/usr/bin/env python3
"""Compare the parasitics of one layout in several SPEF files.

usage: compare_spef.py [--worst-paths FILE] [--net NAME]... [--nets PATTERN]...
                       LABEL=SPEF LABEL=SPEF...

The first file is the reference. Every net's total capacitance is summed
with its ground and coupling parts (a coupling capacitor counts at both of
its nets, as in each net's total), and every resistor is summed. The nets
named, matched or on a stage pin of the worst-path file are then compared
one by one. Any line that is not read, a net missing from one
file and a pattern that matches nothing end the run with exit 1.
"""

import argparse
import fnmatch
import re
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
STAGE = re.compile(r"^\s+-?[\d.]+ ns  (\S+) \((\S+)\)$")


class Unread(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Spef:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.names = {}
        self.nets = {}
        self.pins = {}
        self.cap_scale = None
        self.res_scale = None
        with open(path) as file:
            self.read(file)
        if not self.nets:
            raise Unread(f"{path}: no *D_NET")
        if self.cap_scale is None or self.res_scale is None:
            raise Unread(f"{path}: no *C_UNIT or *R_UNIT")

    def name(self, token):
        if token.startswith("*"):
            if token[1:] not in self.names:
                raise Unread(f"{self.path}: {token} is not in the name map")
            return self.names[token[1:]]
        return plain(token)

    def node(self, token):
        head, colon, pin = token.rpartition(":")
        if colon and head:
            return f"{self.name(head)}:{pin}"
        return self.name(token)

    def unit(self, words, table, number):
        if len(words) != 3 or words[2].upper() not in table:
            raise Unread(f"{self.path}:{number}: unit not read")
        return float(words[1]) * table[words[2].upper()]

    def read(self, file):
        section = "header"
        net = None
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if net is not None or len(words) != 3:
                        raise Unread("*D_NET not read")
                    name = self.name(words[1])
                    net = {"total": float(words[2]) * self.cap_scale, "ground": 0.0, "coupling": 0.0, "res": 0.0}
                    if name in self.nets:
                        raise Unread(f"net {name} twice")
                    self.nets[name] = net
                    net_name = name
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = key[1:].lower()
                elif key == "*END" and net is not None:
                    net = None
                    section = "between"
                elif key == "*C_UNIT":
                    self.cap_scale = self.unit(words, CAP_UNITS, number)
                elif key == "*R_UNIT":
                    self.res_scale = self.unit(words, RES_UNITS, number)
                elif section == "header" and key in HEADER:
                    pass
                elif section == "names" and key.startswith("*") and len(words) == 2:
                    self.names[key[1:]] = plain(words[1])
                elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                elif section == "conn" and key in ("*P", "*I") and len(words) >= 3:
                    self.pins[self.node(words[1]).replace(":", "/")] = net_name
                elif section == "cap" and len(words) == 3:
                    net["ground"] += float(words[2]) * self.cap_scale
                elif section == "cap" and len(words) == 4:
                    net["coupling"] += float(words[3]) * self.cap_scale
                elif section == "res" and len(words) == 4:
                    net["res"] += float(words[3]) * self.res_scale
                else:
                    raise Unread("line not read")
            except (Unread, ValueError) as error:
                raise Unread(f"{self.path}:{number}: {error}: {line.strip()[:100]}")
        if net is not None:
            raise Unread(f"{self.path}: the last *D_NET has no *END")


def total(spef, field, names=None):
    return sum(net[field] for name, net in spef.nets.items() if names is None or name in names)


def chosen_nets(files, arguments):
    reference = files[0]
    nets = []
    missing = []

    def add(name):
        if name not in nets:
            nets.append(name)

    if arguments.worst_paths:
        with open(arguments.worst_paths) as file:
            pins = [match.group(1) for match in map(STAGE.match, file) if match]
        if not pins:
            missing.append(f"no stage pin in {arguments.worst_paths}")
        for pin in pins:
            if pin in reference.pins:
                add(reference.pins[pin])
            else:
                missing.append(f"{reference.label}: no net on {pin}")
    for pattern in arguments.nets:
        found = sorted(name for name in reference.nets if fnmatch.fnmatchcase(name, pattern))
        if not found:
            missing.append(f"{reference.label}: no net matches {pattern}")
        for name in found:
            add(name)
    for name in arguments.net:
        add(name)
    for spef in files:
        for name in nets:
            if name not in spef.nets:
                missing.append(f"{spef.label}: no net {name}")
    return nets, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("files", nargs="+", metavar="LABEL=SPEF")
    parser.add_argument("--worst-paths", help="worst-path summary whose stage pins name the nets to compare")
    parser.add_argument("--net", action="append", default=[], help="a net to compare")
    parser.add_argument("--nets", action="append", default=[], help="a pattern of nets to compare")
    arguments = parser.parse_args()

    files = []
    try:
        for item in arguments.files:
            label, equals, path = item.partition("=")
            if not equals:
                raise Unread(f"{item}: not LABEL=SPEF")
            files.append(Spef(label, path))
    except (Unread, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    reference = files[0]
    common = set.intersection(*(set(spef.nets) for spef in files))

    print(f"Totals, against {reference.label}")
    print()
    print(f"{'file':<10} {'nets':>7} {'C pF':>9} {'ground':>9} {'coupling':>9} {'R kOhm':>9}"
          f" {'C common':>9} {'ratio':>7} {'nets >1%':>9} {'sum off':>8}")
    for spef in files:
        ratio = total(spef, "total", common) / total(reference, "total", common)
        apart = sum(1 for name in common
                    if abs(spef.nets[name]["total"] - reference.nets[name]["total"])
                    > 0.01 * reference.nets[name]["total"])
        # nets whose total is not the sum of its capacitors
        off = sum(1 for net in spef.nets.values()
                  if abs(net["total"] - net["ground"] - net["coupling"]) > 1e-6 + 1e-4 * net["total"])
        print(f"{spef.label:<10} {len(spef.nets):>7} {total(spef, 'total'):>9.2f} {total(spef, 'ground'):>9.2f}"
              f" {total(spef, 'coupling'):>9.2f} {total(spef, 'res') / 1e3:>9.1f}"
              f" {total(spef, 'total', common):>9.2f} {ratio:>7.4f} {apart:>9} {off:>8}")
    for spef in files[1:]:
        only = sorted(set(spef.nets) - set(reference.nets))
        lacking = sorted(set(reference.nets) - set(spef.nets))
        print(f"{spef.label}: {len(only)} nets not in {reference.label} ({', '.join(only[:4])}"
              f"{' ...' if len(only) > 4 else ''}), {len(lacking)} of its nets missing"
              f" ({', '.join(lacking[:4])}{' ...' if len(lacking) > 4 else ''})")

    nets, missing = chosen_nets(files, arguments)
    if nets:
        print()
        print("Nets, total capacitance in fF")
        print()
        print(f"{'net':<48}" + "".join(f" {spef.label:>10}" for spef in files)
              + "".join(f" {spef.label + '/' + reference.label:>16}" for spef in files[1:]))
        for name in nets:
            if not all(name in spef.nets for spef in files):
                continue
            values = [spef.nets[name]["total"] * 1e3 for spef in files]
            print(f"{name:<48}" + "".join(f" {value:>10.2f}" for value in values)
                  + "".join(f" {value / values[0]:>16.4f}" if values[0] else f" {'-':>16}" for value in values[1:]))
    for line in missing:
        print(f"FAIL  {line}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
