#!/usr/bin/env python3
"""Copy rtl/ into a folder with one surviving mutant of the sign-off's draw applied.

python3 tests/units/mutate.py NUMBER FOLDER

The numbers are those of the sign-off's mutant run on the gated RTL (run ci_l21), except
where the entry names another run.
The change must match exactly once, so a moved or edited line fails here
instead of leaving the copy unchanged.
"""

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

MUTANTS = {
    # cfo_frac takes bit 6 of the CORDIC angle inverted
    23: ("sce_gi_corr.sv", "        cfo_frac <= cordic_z;\n",
         "        cfo_frac <= cordic_z ^ 16'h0040;\n"),
    # peak_pos takes bit 3 of the report inverted (mutant 26 of the mutant run after the integer
    # step's drop was added, equivalent before it)
    26: ("sce_gi_corr.sv", "        peak_pos <= report_pos;\n",
         "        peak_pos <= report_pos ^ 16'h0008;\n"),
    # bit 6 of the gap remainder's subtraction stuck at 0 (mutant 91 of the mutant run on commit
    # 543548e, the first with CORE_RATE)
    91: ("sce_sequencer.sv", "        gap_remainder_next = remainder_sum - core_rate;\n",
         "        gap_remainder_next = (remainder_sum - core_rate) & 10'h3BF;\n"),
    # the gate enable of shift sum 11 loses sum_valid, so it is never open
    94: ("sce_cpilot.sv", "    assign shift_sum_load = sum_valid & (car_first | cp_window[s]);\n",
         "    assign shift_sum_load = ((s == 11) ? 1'b0 : sum_valid) & (car_first | cp_window[s]);\n"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = Path(args.folder)
    if folder.resolve().is_relative_to((ROOT / "rtl").resolve()):
        sys.exit("mutate.py: the copy must lie outside rtl/")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder)
    name, old, new = MUTANTS[args.number]
    text = (folder / name).read_text()
    if text.count(old) != 1:
        sys.exit("mutate.py: the line of mutant %d occurs %d times in %s" % (args.number, text.count(old), name))
    (folder / name).write_text(text.replace(old, new))
    print("mutant %d applied to %s" % (args.number, folder / name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
