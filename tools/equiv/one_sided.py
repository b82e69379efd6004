#!/usr/bin/env python3
"""Fails unless the registers of the candidate that have no partner are
exactly its spare flops and clock gates, which nothing reads.

usage: one_sided.py REPORT NETLIST
"""
import json
import re
import sys

SEQUENTIAL = re.compile(r"^\s*sky130_fd_sc_hd__(s?df\w+|s?dlclkp_\d+)\s+(\\?spare_\S+)\s*\(", re.M)


def main(report, netlist):
    designs = {design["role"]: design for design in json.load(open(report))["designs"]}
    golden = designs["golden"]["compare_points"]["one_sided"]
    candidate = designs["candidate"]["compare_points"]["one_sided"]
    spares = len(SEQUENTIAL.findall(open(netlist).read()))
    print(f"registers without partner: {golden} in the golden, {candidate} in the candidate, "
          f"which holds {spares} spare flops and clock gates")
    if golden != 0 or candidate != spares:
        sys.exit("registers without partner other than the spare cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
