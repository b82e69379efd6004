#!/usr/bin/env python3
import re
import sys

PIN = "adc_valid"


def move_pin(source, target):
    with open(source) as handle:
        text = handle.read()

    # the pin's met3 shape goes 10 um north along the west edge
    block = re.search(r"(\n\s*PIN " + PIN + r"\n.*?\n\s*END " + PIN + r"\n)", text, re.S)
    if block is None:
        sys.exit(f"no pin {PIN} in {source}")
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(1))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = block.group(1).replace(rect.group(0), f"RECT  {x1:g} {y1 + 10:g} {x2:g} {y2 + 10:g} ;")
    with open(target, "w") as handle:
        handle.write(text.replace(block.group(1), moved))
    print(f"{target}: {PIN} moved from y = {y1:g} to {y1 + 10:g} um")


def change_delay(source, target):
    with open(source) as handle:
        text = handle.read()

    # the adc inputs' latest arrival, 12.3 ns, becomes 12.2 ns
    text, count = re.subn(r"(set_input_delay -clock clk_adc \S+ \S+ -max )12\.3\b", r"\g<1>12.2", text)
    if count != 1:
        sys.exit(f"{count} adc maximum input delays in {source}, not 1")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: the adc maximum input delay changed from 12.3 to 12.2 ns")


def change_scan_delay(source, target):
    with open(source) as handle:
        text = handle.read()

    # the scan inputs' latest arrival in shift, 10.0 ns, becomes 9.9 ns
    text, count = re.subn(r"(set_input_delay -clock \$clock \S+ \S+ -max )10\.0( \[get_ports \"scan_in)", r"\g<1>9.9\2", text)
    if count != 1:
        sys.exit(f"{count} scan maximum input delays in {source}, not 1")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: the scan maximum input delay changed from 10.0 to 9.9 ns")


if __name__ == "__main__":
    kinds = {"lef": move_pin, "sdc": change_delay, "scan": change_scan_delay}
    if len(sys.argv) != 4 or sys.argv[1] not in kinds:
        sys.exit("usage: break_handoff.py lef|sdc|scan SOURCE TARGET")
    kinds[sys.argv[1]](sys.argv[2], sys.argv[3])
