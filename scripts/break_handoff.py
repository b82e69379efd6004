#!/usr/bin/env python3
import re
import sys

PIN = "adc_valid"


def track_pitch(tracks, layer, axis):
    with open(tracks) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["make_tracks", layer] and f"-{axis}_pitch" in words:
                return float(words[words.index(f"-{axis}_pitch") + 1])
    sys.exit(f"no {axis} pitch of {layer} in {tracks}")


def move_pin(source, target, tracks):
    with open(source) as handle:
        text = handle.read()

    # the pin's shape goes one track of its layer along its edge
    block = re.search(r"(\n\s*PIN " + PIN + r"\n.*?\n\s*END " + PIN + r"\n)", text, re.S)
    if block is None:
        sys.exit(f"no pin {PIN} in {source}")
    layer = re.search(r"PORT\s+LAYER\s+(\S+)\s*;", block.group(1)).group(1)
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(1))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    width = float(re.search(r"SIZE\s+(\S+)\s+BY", text).group(1))
    along_x = x1 > 0 and x2 < width
    step = track_pitch(tracks, layer, "x" if along_x else "y")
    dx, dy = (step, 0) if along_x else (0, step)
    moved = block.group(1).replace(rect.group(0), f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;")
    with open(target, "w") as handle:
        handle.write(text.replace(block.group(1), moved))
    print(f"{target}: {PIN} on {layer} moved by one track, {step:g} um {'east' if along_x else 'north'}")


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
    if sys.argv[1:2] == ["lef"] and len(sys.argv) == 5 or sys.argv[1:2] in (["sdc"], ["scan"]) and len(sys.argv) == 4:
        kinds[sys.argv[1]](*sys.argv[2:])
    else:
        sys.exit("usage: break_handoff.py lef SOURCE TARGET TRACKS | sdc|scan SOURCE TARGET")
