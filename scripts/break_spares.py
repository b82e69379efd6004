#!/usr/bin/env python3
import re
import sys

GROUP = "spare_g045_"
SHIFT = 200000


def main(source, target, group=GROUP):
    moved = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = re.match(r"(\s*- " + group + r"\S+ \S+ \+ \w+ \( )(-?\d+)( -?\d+ \).*)", line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + SHIFT}{match.group(3)}\n"
                moved += 1
            out.write(line)
    if not moved:
        sys.exit(f"no cell of {group}* in {source}")
    print(f"moved {moved} cells of {group}* by {SHIFT / 1000:.0f} um")


if __name__ == "__main__":
    main(*sys.argv[1:])
