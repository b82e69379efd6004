#!/usr/bin/env python3
"""Changes a netlist copy so that the equivalence check must fail.

usage: break_gate.py NETLIST                 the first nand2 becomes a nor2
       break_gate.py NETLIST SYNTH_NETLIST   the same nand2 in both
       break_gate.py --copy NETLIST          a clock gate copy takes another gate's enable
"""
import re
import sys

GATE = "sky130_fd_sc_hd__nand2_1"
SWAP = "sky130_fd_sc_hd__nor2_1"
INSTANCE = re.compile(r"\b" + GATE + r"\s+(\\\S+|\w+)\s*\(")


def swap(text, instance=None):
    for match in INSTANCE.finditer(text):
        if instance is None or match.group(1) == instance:
            return text[:match.start()] + SWAP + text[match.start() + len(GATE):], match.group(1)
    return text, None


def one(netlist):
    text = open(netlist).read()
    text, instance = swap(text)
    if instance is None:
        sys.exit(f"no {GATE} in {netlist}")
    open(netlist, "w").write(text)
    print(f"{netlist}: {instance} changed from {GATE} to {SWAP}")


def both(netlist, synth):
    # a nand2 of the synthesis netlist that the layout kept as it was, as if
    # synthesis had made the fault and the layout carried it on
    layout = open(netlist).read()
    kept = {match.group(1) for match in INSTANCE.finditer(layout)}
    text = open(synth).read()
    instance = next((match.group(1) for match in INSTANCE.finditer(text) if match.group(1) in kept), None)
    if instance is None:
        sys.exit(f"no {GATE} of {synth} is one in {netlist}")
    open(synth, "w").write(swap(text, instance)[0])
    open(netlist, "w").write(swap(layout, instance)[0])
    print(f"{synth} and {netlist}: {instance} changed from {GATE} to {SWAP} in both")


def copy(netlist):
    text = open(netlist).read()
    gates = list(re.finditer(r"__sdlclkp_\d+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
    enables = {match.group(1): re.search(r"\.GATE\(([^()]*)\)", match.group(2)) for match in gates}
    for match in gates:
        if not re.search(r"_copy\d+$", match.group(1)):
            continue
        own = enables[match.group(1)]
        other = next((enable for name, enable in enables.items()
                      if enable.group(1).strip() != own.group(1).strip()), None)
        start = match.start(2) + own.start(1)
        end = match.start(2) + own.end(1)
        text = text[:start] + other.group(1) + text[end:]
        open(netlist, "w").write(text)
        print(f"{netlist}: gate copy {match.group(1)} enabled by {other.group(1).strip()} instead of {own.group(1).strip()}")
        return
    sys.exit(f"no clock gate copy in {netlist}")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--copy":
        copy(sys.argv[2])
    elif len(sys.argv) == 3:
        both(sys.argv[1], sys.argv[2])
    elif len(sys.argv) == 2:
        one(sys.argv[1])
    else:
        sys.exit(__doc__)
