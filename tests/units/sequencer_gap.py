#!/usr/bin/env python3
"""Resume words of the gap bench against the model, added to the bench's own results.

python3 tests/units/sequencer_gap.py LOG
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.calibration import resume  # noqa: E402

TALLY = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_log(path):
    lines = []
    resumes = []
    tally = None
    done = False
    for line in Path(path).read_text().splitlines():
        if line.startswith(("pass  ", "FAIL  ", "info  ")):
            lines.append(line)
        elif line.startswith("RESUME "):
            resumes.append({key: int(value) for key, value in (word.split("=", 1) for word in line.split()[1:])})
        elif TALLY.match(line):
            tally = tuple(int(count) for count in TALLY.match(line).groups())
        elif line.startswith("DONE errors="):
            done = True
    return lines, resumes, tally, done


def one_step_less(gap_q, gap_r, rate):
    """The pair with R 64 lower, which is what the mutant leaves after the write."""
    return divmod(gap_q * rate + gap_r - 64, rate)


def check(log):
    lines, resumes, tally, done = read_log(log)
    results = []
    if not done or tally is None:
        results.append((False, "the run did not finish (no DONE line or tally in %s)" % log))
        tally = (0, 0)
    sensitive = 0
    for number in resumes:
        label = "resume %d to %d, off %d" % (number["from"], number["rate"], number["length"])
        model = resume(number["length"], number["cal"], number["gap_q"], number["gap_r"], number["symbol_length"],
                       number["cfo"], number["rate"])
        seen = (number["symbols"], number["offset"], number["phase"])
        results.append((number["off_count"] == number["length"] and not model.quotient_bad
                        and seen == (model.symbols, model.offset, model.phase),
                        "%s: off count %d, resume words %d, %d, %d against the model's %d, %d, %d (M = %d)"
                        % (label, number["off_count"], *seen, model.symbols, model.offset, model.phase,
                           model.missed)))
        shifted = resume(number["length"], number["cal"], *one_step_less(number["gap_q"], number["gap_r"],
                                                                          number["rate"]),
                         number["symbol_length"], number["cfo"], number["rate"])
        if shifted.missed != model.missed:
            sensitive += 1
    results.append((len(resumes) == 32, "%d of 32 resumes logged" % len(resumes)))
    results.append((sensitive > 0, "%d resumes whose advance changes with R 64 lower" % sensitive))

    for line in lines:
        print(line)
    for good, text in results:
        print("%s  %s" % ("pass" if good else "FAIL", text))
    passed = tally[0] + sum(1 for good, _ in results if good)
    failed = tally[1] + sum(1 for good, _ in results if not good)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    args = parser.parse_args()
    return check(args.log)


if __name__ == "__main__":
    sys.exit(main())
