#!/usr/bin/env python3
"""Lists from the ECO mapper's patch.json, for the checks of the ECO layout.

usage: eco_used.py PATCH.json OUT_DIR

OUT_DIR gets spares_used.txt (one spare cell a line, with its role) and
registers.txt (each spare flop that became a register, and the register's
name in the RTL).
"""
import json
import sys


def main(patch_path, out):
    record = json.load(open(patch_path))
    spares = record.get("spares")
    if not spares:
        sys.exit(f"{patch_path}: no spare cell in use")
    with open(f"{out}/spares_used.txt", "w") as used, open(f"{out}/registers.txt", "w") as registers:
        for entry in spares:
            used.write(f"{entry['spare']} {entry['as']}\n")
            if entry["as"].startswith("register "):
                registers.write(f"{entry['spare']} {entry['as'].split(' ', 1)[1]}\n")
    print(f"{len(spares)} spare cells in use, "
          f"{sum(1 for entry in spares if entry['as'].startswith('register '))} of them registers")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
