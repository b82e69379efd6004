#!/usr/bin/env python3
"""Folds the clock tree stage's copies of each register gate back into the
gate, for the equivalence with the RTL, which has one gate for each group.

usage: merge_gate_copies.py NETLIST COPY

A copy is named after its gate with _copyN. It is folded only where its
enable and test enable come from the same nets as the gate's, through
buffers and inverter pairs; its clock comes from the same clock through the
tree. Its registers then take the gate's clock net, and the copy goes.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)


def name(text):
    return text.strip()


def main(netlist, copy):
    text = open(netlist).read()
    gates = {}
    through = {}
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.groups()
        pins = {pin: name(net) for pin, net in PIN.findall(body)}
        instance = instance.strip()
        if "__sdlclkp_" in cell:
            gates[instance] = (pins, match.start(), match.end())
        elif re.search(r"__(buf|clkbuf|bufbuf|dlygate|clkdlybuf)\w*_\d+$", cell) and "A" in pins and "X" in pins:
            through[pins["X"]] = (pins["A"], 0)
        elif re.search(r"__(inv|clkinv|bufinv|clkinvlp)_\d+$", cell) and "A" in pins and "Y" in pins:
            through[pins["Y"]] = (pins["A"], 1)

    def source(net):
        parity = 0
        seen = set()
        while net in through and net not in seen:
            seen.add(net)
            net, flip = through[net]
            parity ^= flip
        return net, parity

    folded = []
    renames = {}
    for instance, (pins, start, end) in gates.items():
        match = re.fullmatch(r"(.*)_copy\d+", instance.rstrip())
        if not match:
            continue
        original = match.group(1)
        if original not in gates:
            sys.exit(f"gate copy {instance} without its gate {original}")
        first = gates[original][0]
        for pin in ("GATE", "SCE"):
            if source(pins[pin]) != source(first[pin]):
                sys.exit(f"gate copy {instance}: {pin} from {source(pins[pin])}, the gate's from {source(first[pin])}")
        if source(pins["CLK"])[1] != source(first["CLK"])[1]:
            sys.exit(f"gate copy {instance}: its clock is inverted against the gate's")
        renames[pins["GCLK"]] = first["GCLK"]
        folded.append((start, end))

    for start, end in sorted(folded, reverse=True):
        text = text[:start] + text[end:]
    # the copy's clock net is declared once already, as the gate's
    for old in renames:
        text, count = re.subn(r"^\s*wire\s+" + re.escape(old) + r"\s*;\n", "", text, flags=re.M)
        if count != 1:
            sys.exit(f"{count} declarations of {old}, not 1")

    # one pass over the text for all the copies' nets, longest names first
    for escaped, end in ((True, r"(?=\s)"), (False, r"\b")):
        names = sorted((old for old in renames if old.startswith("\\") == escaped), key=len, reverse=True)
        if names:
            pattern = r"(?<![\w\\$.])(" + "|".join(map(re.escape, names)) + ")" + end
            text = re.sub(pattern, lambda match: renames[match.group(1)], text)
    open(copy, "w").write(text)
    print(f"{copy}: {netlist} with {len(folded)} gate copies folded into their gates")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
