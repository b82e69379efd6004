#!/usr/bin/env python3
"""Drops the spare cells that drive nothing, and then their tie cells, from a
copy of a netlist, for the equivalence with the RTL.

usage: drop_idle_spares.py NETLIST COPY

eqcheck 0.14.0 takes unread registers only under resets that the hand-off
job does not set ("unread: spare wants resets, free registers, ..."). A
cell whose outputs no pin, port or assignment reads cannot change the
block's function, so the copy goes without it. A spare that an ECO put to
use drives a net and stays.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n?", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def main(netlist, copy):
    text = open(netlist).read()
    cells = []
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((instance.strip().lstrip("\\"), cell, pins, match.start(), match.end()))
    reads = {}
    for name, cell, pins, start, end in cells:
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                reads[net] = reads.get(net, 0) + 1
    # ports and assignments read their nets too
    body = INSTANCE.sub("", text)
    for token in re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?", body):
        reads[token] = reads.get(token, 0) + 1

    dropped = set()
    changed = True
    while changed:
        changed = False
        for name, cell, pins, start, end in cells:
            if name in dropped or not name.startswith("spare_"):
                continue
            driven = [net for pin, net in pins.items() if pin in OUTPUTS and net]
            if any(reads.get(net, 0) > 1 for net in driven):
                continue
            dropped.add(name)
            changed = True
            for pin, net in pins.items():
                if pin not in OUTPUTS and net:
                    reads[net] -= 1
    spans = [(start, end) for name, cell, pins, start, end in cells if name in dropped]
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    open(copy, "w").write(text)
    kept = sum(1 for name, cell, pins, start, end in cells if name.startswith("spare_") and name not in dropped)
    print(f"{copy}: {netlist} without {len(dropped)} idle spare and tie cells, {kept} spare cells in use kept")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
