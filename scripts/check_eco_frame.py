#!/usr/bin/env python3
"""Outline, pins and instances of a metal-only ECO against its base DEF.

usage: check_eco_frame.py BASE.def ECO.def REPORT [--move-pin]

--move-pin moves the ECO's first signal pin by one met2 track (0.46 um),
to see the check fail.
"""
import re
import sys


def sections(path):
    die = None
    pins = {}
    components = {}
    units = None
    section = None
    entry = []

    def close():
        if not entry:
            return
        text = " ".join(" ".join(entry).split())
        name = text.split()[1].replace("\\", "")
        if section == "PINS":
            pins[name] = text
        else:
            match = re.search(r"^- \S+ (\S+)(.*?)(?:\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)( \( -?\d+ -?\d+ \) \w+)?)", text)
            components[name] = (match.group(1), match.group(3), match.group(4)) if match else (text,)
        entry.clear()

    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = " ".join(line.split())
        elif line.startswith("PINS ") or line.startswith("COMPONENTS "):
            section = line.split()[0]
        elif line.startswith("END PINS") or line.startswith("END COMPONENTS"):
            close()
            section = None
        elif section:
            if line.lstrip().startswith("- "):
                close()
            entry.append(line.strip())
    return units, die, pins, components


def move_first_pin(pins, units):
    for name, text in pins.items():
        if "USE SIGNAL" in text or "USE CLOCK" in text or "USE POWER" not in text and "USE GROUND" not in text:
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match:
                x = int(match.group(2)) + int(0.46 * units)
                pins[name] = text.replace(match.group(0), f"+ {match.group(1)} ( {x} {match.group(3)} )")
                print(f"fault: pin {name} moved by 0.46 um")
                return


def main(base_path, eco_path, report_path, *options):
    base_units, base_die, base_pins, base_components = sections(base_path)
    eco_units, eco_die, eco_pins, eco_components = sections(eco_path)
    if "--move-pin" in options:
        move_first_pin(eco_pins, eco_units)
    lines = []
    failed = 0

    def judge(ok, text):
        nonlocal failed
        failed += not ok
        lines.append(("pass  " if ok else "FAIL  ") + text)

    judge(base_units == eco_units and base_die == eco_die and base_die is not None,
          f"outline: {eco_die} against {base_die}")
    moved = sorted(name for name in base_pins if eco_pins.get(name) != base_pins[name])
    added = sorted(set(eco_pins) - set(base_pins))
    judge(not moved and not added and bool(base_pins),
          f"pins: {len(base_pins)} in the base, {len(moved)} changed or missing, {len(added)} added"
          + (f" ({', '.join((moved + added)[:5])})" if moved or added else ""))
    changed = sorted(name for name in base_components if eco_components.get(name) != base_components[name])
    new = sorted(set(eco_components) - set(base_components))
    judge(not changed and not new and bool(base_components),
          f"instances: {len(base_components)} in the base, {len(changed)} with another cell, status or place, "
          f"or missing, {len(new)} added" + (f" ({', '.join((changed + new)[:5])})" if changed or new else ""))
    lines.append(f"{3 - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    open(report_path, "w").write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
