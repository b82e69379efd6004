#!/usr/bin/env python3
"""Adds spare groups to a copy of a netlist, as the layout places them:
inputs tied to their own tie cell, outputs open, and the flops' clock,
data and reset tied as well.

usage: add_spare_cells.py NETLIST COPY GROUPS
"""
import re
import sys

CELLS = "sky130_fd_sc_hd__"

# cell, inputs, output; every input of a group goes to one tie cell
GROUP = [
    ("dfrtp_1", ["CLK", "D", "RESET_B"], "Q"),
    ("sdfrtp_1", ["CLK", "D", "SCD", "SCE", "RESET_B"], "Q"),
    ("sdfstp_1", ["CLK", "D", "SCD", "SCE", "SET_B"], "Q"),
    ("mux2_1", ["A0", "A1", "S"], "X"),
    ("nand2_1", ["A", "B"], "Y"),
    ("nor2_1", ["A", "B"], "Y"),
    ("a21oi_1", ["A1", "A2", "B1"], "Y"),
    ("o21ai_1", ["A1", "A2", "B1"], "Y"),
    ("xor2_1", ["A", "B"], "X"),
    ("inv_1", ["A"], "Y"),
    ("buf_8", ["A"], "X"),
    ("sdlclkp_1", ["CLK", "GATE", "SCE"], "GCLK"),
]


def main(netlist, copy, groups):
    text = open(netlist).read()
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"no endmodule in {netlist}")

    lines = []
    for group in range(groups):
        tie = f"spare_tie_{group}"
        lines.append(f" wire {tie}_lo;")
        lines.append(f" {CELLS}conb_1 {tie} (.HI(), .LO({tie}_lo));")
        for index, (cell, inputs, output) in enumerate(GROUP):
            pins = [f".{pin}({tie}_lo)" for pin in inputs]
            # open outputs both ways the layout writes them
            if index % 2:
                pins.append(f".{output}()")
            else:
                lines.append(f" wire spare_{group}_{index}_{output.lower()};")
                pins.append(f".{output}(spare_{group}_{index}_{output.lower()})")
            lines.append(f" {CELLS}{cell} spare_{group}_{index} ({', '.join(pins)});")

    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(copy, "w").write(text)
    print(f"{copy}: {netlist} with {groups} spare groups of {len(GROUP)} cells and a tie cell")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
