#!/usr/bin/env python3
"""Correlator reports and CORDIC angle of sce_gi_corr against a bit-exact reference.

python3 tests/units/gi_corr_angle.py stimulus FILE
python3 tests/units/gi_corr_angle.py check FILE LOG
"""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import ofdm, timing  # noqa: E402

SEED = 23

# configuration: mode_4k, guard code, thr_hi, thr_lo, symbols
CONFIGS = [
    (0, 0, 160, 64, 24),
    (1, 2, 200, 96, 12),
]

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

# the reference below is checked against the angle set into each symbol
ANGLE_TOLERANCE = 512


def signal(mode_4k, guard, symbols, rng):
    """Random symbols with a cyclic prefix, each turned so that its guard correlation has a set angle."""
    n = ofdm.fft_size(mode_4k)
    g = ofdm.guard_length(mode_4k, guard)
    parts = []
    angles = []
    for _ in range(symbols):
        useful = rng.uniform(-1400, 1400, n) + 1j * rng.uniform(-1400, 1400, n)
        symbol = np.concatenate([useful[n - g:], useful])
        angle = rng.uniform(0.0, 2.0 * math.pi)
        start = rng.uniform(0.0, 2.0 * math.pi)
        turned = symbol * np.exp(1j * (start + angle * np.arange(n + g) / n))
        parts.append(turned)
        angles.append(angle)
    samples = np.concatenate(parts)
    in_i = np.clip(np.round(samples.real), -2048, 2047).astype(np.int64)
    in_q = np.clip(np.round(samples.imag), -2048, 2047).astype(np.int64)
    return in_i, in_q, angles


def write_stimulus(path):
    rng = np.random.default_rng(SEED)
    lines = []
    for mode_4k, guard, thr_hi, thr_lo, symbols in CONFIGS:
        in_i, in_q, _ = signal(mode_4k, guard, symbols, rng)
        lines.append("config %d %d %d %d %d" % (mode_4k, guard, thr_hi, thr_lo, len(in_i)))
        lines.extend("%03x %03x" % (i & 0xFFF, q & 0xFFF) for i, q in zip(in_i, in_q))
    Path(path).write_text("\n".join(lines) + "\n")


def read_stimulus(path):
    configs = []
    rows = Path(path).read_text().split("\n")
    at = 0
    while at < len(rows) and rows[at]:
        head = rows[at].split()
        mode_4k, guard, thr_hi, thr_lo, count = (int(v) for v in head[1:])
        words = [row.split() for row in rows[at + 1:at + 1 + count]]
        in_i = np.array([int(w[0], 16) for w in words], dtype=np.int64)
        in_q = np.array([int(w[1], 16) for w in words], dtype=np.int64)
        in_i = np.where(in_i >= 2048, in_i - 4096, in_i)
        in_q = np.where(in_q >= 2048, in_q - 4096, in_q)
        configs.append((mode_4k, guard, thr_hi, thr_lo, in_i, in_q))
        at += 1 + count
    return configs


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(c_i, c_q):
    """Vectoring CORDIC of Timing recovery, Fractional frequency offset."""
    if c_i < 0:
        x, y, z = wrap(-256 * c_i, 29), wrap(-256 * c_q, 29), 32768
    else:
        x, y, z = wrap(256 * c_i, 29), wrap(256 * c_q, 29), 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = wrap(x + (y >> step), 29), wrap(y - (x >> step), 29), z + angle
        else:
            x, y, z = wrap(x - (y >> step), 29), wrap(y + (x >> step), 29), z - angle
    return z % 65536


def reports(mode_4k, guard, thr_hi, thr_lo, in_i, in_q):
    """Full-search reports from reset, with the sample count at which each output appears."""
    n = ofdm.fft_size(mode_4k)
    g = ofdm.guard_length(mode_4k, guard)
    block = g // 16
    window = ofdm.symbol_length(mode_4k, guard) // block
    x_i = timing.quantize4(in_i)
    x_q = timing.quantize4(in_q)
    count = len(in_i)
    history = np.minimum(np.arange(1, count + 1), 8191)
    paired = history > n
    y_i = np.zeros(count, dtype=np.int64)
    y_q = np.zeros(count, dtype=np.int64)
    y_i[n:] = x_i[:-n]
    y_q[n:] = x_q[:-n]
    p_i = np.where(paired, x_i * y_i + x_q * y_q, 0)
    p_q = np.where(paired, x_q * y_i - x_i * y_q, 0)
    p_e = np.where(paired, x_i * x_i + x_q * x_q + y_i * y_i + y_q * y_q, 0)
    sums = [np.concatenate([[0], np.cumsum(p)]) for p in (p_i, p_q, p_e)]

    expected = []
    counter = 0
    best = None
    considered = False
    for end in range(block - 1, count, block):
        start = max(0, end - g + 1)
        c_i, c_q, energy = (int(s[end + 1] - s[start]) for s in sums)
        magnitude = 8 * max(abs(c_i), abs(c_q)) + 3 * min(abs(c_i), abs(c_q))
        metric = magnitude - 3 * energy
        if history[end] >= n + g // 4:
            considered = True
            if best is None or metric > best[0]:
                best = (metric, end, c_i, c_q, magnitude, energy)
        window_end = counter >= window - 1
        counter = 0 if window_end else counter + 1
        if window_end:
            if considered and end + 3 < count:
                _, peak_end, c_i, c_q, magnitude, energy = best
                peak_hi = 64 * magnitude > thr_hi * energy
                peak_lo = 64 * magnitude > thr_lo * energy
                expected.append(("PEAK", end + 4, (peak_end - n) % 65536, int(peak_hi), int(peak_lo)))
                if peak_hi and end + 7 < count:
                    expected.append(("CFO", end + 8, cordic(c_i, c_q)))
            best = None
            considered = False
    return expected


def read_log(path):
    parts = []
    done = False
    for line in Path(path).read_text().splitlines():
        fields = dict(f.split("=", 1) for f in line.split()[1:] if "=" in f)
        if line.startswith("CONFIG "):
            parts.append([])
        elif line.startswith("PEAK ") and parts:
            parts[-1].append(("PEAK", int(fields["sent"]), int(fields["pos"]), int(fields["hi"]),
                              int(fields["lo"])))
        elif line.startswith("CFO ") and parts:
            parts[-1].append(("CFO", int(fields["sent"]), int(fields["value"])))
        elif line == "DONE":
            done = True
    return parts, done


def describe(report):
    if report[0] == "PEAK":
        return "PEAK at sample %d: pos %d hi %d lo %d" % report[1:]
    return "CFO at sample %d: %d" % report[1:]


def check(stimulus, log):
    configs = read_stimulus(stimulus)
    parts, done = read_log(log)
    results = []
    if not done:
        results.append((False, "the run did not finish (no DONE line in %s)" % log))
    if len(parts) != len(configs):
        results.append((False, "%d configurations run, %d in the stimulus" % (len(parts), len(configs))))
    rng = np.random.default_rng(SEED)
    for index, (config, seen) in enumerate(zip(configs, parts)):
        mode_4k, guard, thr_hi, thr_lo, in_i, in_q = config
        name = "%s G code %d" % ("4K" if mode_4k else "2K", guard)
        expected = reports(*config)
        symbols = CONFIGS[index][4]
        _, _, angles = signal(mode_4k, guard, symbols, rng)
        cfos = [e for e in expected if e[0] == "CFO"]
        if not cfos:
            results.append((False, "%s: the reference has no angle to compare" % name))
        mismatch = [(e, s) for e, s in zip(expected, seen) if e != s]
        if len(seen) != len(expected) or mismatch:
            if mismatch:
                first = "expected %s, seen %s" % (describe(mismatch[0][0]), describe(mismatch[0][1]))
            elif len(seen) < len(expected):
                first = "expected %s, seen none" % describe(expected[len(seen)])
            else:
                first = "expected none, seen %s" % describe(seen[len(expected)])
            results.append((False, "%s: %d reports seen, %d expected, first difference: %s"
                            % (name, len(seen), len(expected), first)))
        else:
            results.append((True, "%s: %d peaks and %d angles equal to the reference, bit for bit and at "
                            "their sample" % (name, len(expected) - len(cfos), len(cfos))))

        # the reference itself: each angle near the one set into the symbol of the peak
        symbol_length = ofdm.symbol_length(mode_4k, guard)
        worst = 0
        for at, report in enumerate(expected):
            if report[0] != "CFO":
                continue
            peak_pos = expected[at - 1][2]
            symbol = round((peak_pos - ofdm.guard_length(mode_4k, guard) + 1) / symbol_length)
            target = round(angles[symbol] * 65536 / (2 * math.pi)) % 65536
            error = (report[2] - target + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
        quadrants = sorted({report[2] // 16384 for report in cfos})
        results.append((len(quadrants) == 4, "%s: reference angles in quadrants %s of 0 to 3"
                        % (name, ", ".join(str(q) for q in quadrants))))
        results.append((worst <= ANGLE_TOLERANCE, "%s: reference angles within %d of the set angles "
                        "(2^-16 turn, at most %d)" % (name, worst, ANGLE_TOLERANCE)))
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
