#!/usr/bin/env python3
"""Integer-offset search of sce_cpilot at every shift, -8 to +8, against the carrier-path model.

python3 tests/units/cpilot_offset.py stimulus FILE
python3 tests/units/cpilot_offset.py check FILE LOG
"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import carrier_path, ofdm  # noqa: E402

SEED = 94
SCALE = 12000.0
NOISE = 1500.0
SHIFTS = range(-8, 9)


def symbol(mode_4k, shift, rng):
    """One transmitted symbol moved by shift carriers, with noise on every carrier."""
    transmitter = ofdm.Transmitter(mode_4k, 2, False, seed=int(rng.integers(1 << 30)),
                                   first_symbol=int(rng.integers(68)))
    _, carriers = transmitter.next_symbol()
    count = len(carriers)
    moved = np.zeros(count, dtype=complex)
    if shift >= 0:
        moved[shift:] = carriers[:count - shift]
    else:
        moved[:shift] = carriers[-shift:]
    moved = moved * SCALE + rng.normal(0.0, NOISE, count) + 1j * rng.normal(0.0, NOISE, count)
    y_i = np.clip(np.round(moved.real), -65536, 65535).astype(np.int64)
    y_q = np.clip(np.round(moved.imag), -65536, 65535).astype(np.int64)
    return y_i, y_q


def write_stimulus(path):
    rng = np.random.default_rng(SEED)
    lines = []
    for mode_4k in (0, 1):
        for shift in SHIFTS:
            y_i, y_q = symbol(bool(mode_4k), shift, rng)
            lines.append("symbol %d %d %d" % (mode_4k, shift, len(y_i)))
            lines.extend("%05x %05x" % (i & 0x1FFFF, q & 0x1FFFF) for i, q in zip(y_i, y_q))
    Path(path).write_text("\n".join(lines) + "\n")


def read_stimulus(path):
    symbols = []
    rows = Path(path).read_text().split("\n")
    at = 0
    while at < len(rows) and rows[at]:
        _, mode_4k, shift, count = rows[at].split()
        words = [row.split() for row in rows[at + 1:at + 1 + int(count)]]
        y_i = np.array([int(w[0], 16) for w in words], dtype=np.int64)
        y_q = np.array([int(w[1], 16) for w in words], dtype=np.int64)
        y_i = np.where(y_i >= 1 << 16, y_i - (1 << 17), y_i)
        y_q = np.where(y_q >= 1 << 16, y_q - (1 << 17), y_q)
        symbols.append((int(mode_4k), int(shift), y_i, y_q))
        at += 1 + int(count)
    return symbols


def read_log(path):
    seen = []
    done = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("SYMBOL "):
            seen.append({k: int(v) for k, v in (f.split("=", 1) for f in line.split()[1:])})
        elif line == "DONE":
            done = True
    return seen, done


def describe(out):
    return "int_offset %+d, %d int_valid pulses, sp_phase %d" % (out["int_offset"], out["int_valid_pulses"],
                                                                 out["sp_phase"])


def check(stimulus, log):
    symbols = read_stimulus(stimulus)
    seen, done = read_log(log)
    results = []
    if not done:
        results.append((False, "the run did not finish (no DONE line in %s)" % log))
    if len(seen) != len(symbols):
        results.append((False, "%d symbols run, %d in the stimulus" % (len(seen), len(symbols))))
    slots = set()
    for (mode_4k, shift, y_i, y_q), out in zip(symbols, seen):
        power = carrier_path.carrier_power(y_i, y_q)
        offset = carrier_path.best_shift(power, bool(mode_4k))
        phase = (carrier_path.detected_phase(power, bool(mode_4k)) + 1) % 4
        expected = {"mode_4k": mode_4k, "shift": shift, "int_valid_pulses": int(offset != 0),
                    "int_offset": offset, "sp_phase": phase}
        name = "%s shift %+d" % ("4K" if mode_4k else "2K", shift)
        if offset != shift:
            results.append((False, "%s: the model finds %+d, so the stimulus does not select its shift"
                            % (name, offset)))
            continue
        slots.add((mode_4k, offset + 8))
        if out == expected:
            results.append((True, "%s: int_offset %+d, %d int_valid pulses, sp_phase %d as the model"
                            % (name, offset, expected["int_valid_pulses"], phase)))
        else:
            results.append((False, "%s: expected %s, seen %s" % (name, describe(expected), describe(out))))
    for mode_4k in (0, 1):
        covered = sorted(slot for mode, slot in slots if mode == mode_4k)
        results.append((len(covered) == 17, "%s: %d of the 17 shift sums decided a symbol"
                        % ("4K" if mode_4k else "2K", len(covered))))
    for good, text in results:
        print("%s  %s" % ("pass" if good else "FAIL", text))
    passed = sum(1 for good, _ in results if good)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("stimulus").add_argument("file")
    checker = sub.add_parser("check")
    checker.add_argument("file")
    checker.add_argument("log")
    args = parser.parse_args()
    if args.command == "stimulus":
        write_stimulus(args.file)
        return 0
    return check(args.file, args.log)


if __name__ == "__main__":
    sys.exit(main())
