#!/usr/bin/env python3
"""Writes a copy of a gate netlist in which the buffer that drives one output port inverts.

python3 scripts/break_netlist.py NETLIST COPY [PORT]

PORT is fft_smp_i[0] unless given, so that every sample at the FFT port differs in its lowest bit.
"""

import re
import sys

INVERTER = "sky130_fd_sc_hd__inv_2"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[2])
    source, target = sys.argv[1:3]
    port = sys.argv[3] if len(sys.argv) == 4 else "fft_smp_i[0]"
    text = open(source).read()

    # the port's driver, an instance of a buffer cell with the port on its X pin
    driver = re.compile(r"\b(sky130_fd_sc_hd__(?:clk)?buf_\d+)(\s+\S+\s*\([^;]*?\.X\(\s*" + re.escape(port) + r"\s*\))")
    matches = list(driver.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} buffers drive {port} in {source}, not 1")
    match = matches[0]
    body = match.group(2).replace(".X(", ".Y(")
    text = text[:match.start()] + INVERTER + body + text[match.end():]
    open(target, "w").write(text)
    instance = match.group(2).split()[0]
    print(f"{target}: {instance} on {port} changed from {match.group(1)} to {INVERTER}")


if __name__ == "__main__":
    main()
