#!/usr/bin/env python3
import re
import sys

MACRO = "u_time_filter.u_state_mem1.u_sram"
PIN = "adc_valid"


def main(source, target):
    with open(source) as handle:
        lines = handle.readlines()

    die_ux = None
    moved_macro = moved_pin = False
    in_pin = False
    for index, line in enumerate(lines):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die_ux = int(match.group(3))
        match = re.match(r"(\s*- " + re.escape(MACRO) + r" \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \).*)", line)
        if match:
            y = int(match.group(3)) - 5000
            lines[index] = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}\n"
            moved_macro = True
        if re.match(r"\s*- " + re.escape(PIN) + r" \+ NET ", line):
            in_pin = True
        elif in_pin:
            match = re.match(r"(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;.*)", line)
            if match:
                # the pin shape is centred, so half its width inside the die
                x = die_ux - int(match.group(2))
                lines[index] = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}\n"
                moved_pin = True
                in_pin = False

    if die_ux is None or not moved_macro or not moved_pin:
        sys.exit(f"{source}: found no DIEAREA, {MACRO} or {PIN} to change")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"{target}: {MACRO} 5 um south, {PIN} on the east edge")


if __name__ == "__main__":
    main(*sys.argv[1:])
