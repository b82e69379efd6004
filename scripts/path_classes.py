#!/usr/bin/env python3
"""Groups the paths that scripts/path_classes.tcl wrote by kind and unit."""
import collections
import re
import sys


def unit(pin):
    if "." not in pin and "/" not in pin:
        return "port " + re.sub(r"\[.*", "", pin)
    return pin.split(".")[0]


def kind(start, end):
    if "u_sram" in start or "u_sram" in end:
        return "memory"
    if re.search(r"_gate\.u_icg", end):
        return "clock gate"
    if "." not in end and "/" not in end:
        return "output port"
    if "." not in start and "/" not in start:
        return "input port"
    return "register"


def main(path):
    worst = {}
    count = collections.Counter()
    with open(path) as handle:
        for line in handle:
            slack, start, end = line.split()
            key = (kind(start, end), unit(start), unit(end))
            count[key] += 1
            worst[key] = min(worst.get(key, float("inf")), float(slack))
    print(f"{'worst ns':>9} {'paths':>6}  class")
    for key in sorted(worst, key=worst.get):
        print(f"{worst[key]:9.3f} {count[key]:6d}  {key[0]}: {key[1]} to {key[2]}")


if __name__ == "__main__":
    main(sys.argv[1])
