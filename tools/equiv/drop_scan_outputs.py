#!/usr/bin/env python3
import re
import sys


def main(netlist, copy):
    with open(netlist) as handle:
        text = handle.read()

    # the port list entry and the declaration; the buffers keep driving the net
    header = re.search(r"module\s+baradero_sce\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"no module baradero_sce in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"no port scan_out in {netlist}")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"{count} declarations of an 8-bit output scan_out in {netlist}, not 1")

    with open(copy, "w") as handle:
        handle.write(text)
    print(f"{copy}: {netlist} without the output scan_out")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
