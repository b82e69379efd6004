#!/usr/bin/env python3
"""Frequency reports of sce_gi_corr around integer steps, against the rule of Timing recovery, Report timing.

python3 tests/units/gi_corr_step.py stimulus STIMULUS STEPS
python3 tests/units/gi_corr_step.py check STIMULUS STEPS LOG

The samples are those of the angle bench. Steps sit on both edges of the window that the rule
drops, one sample inside and one outside, so a window position off by a few samples changes
which reports carry an angle.
"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model import ofdm  # noqa: E402
import gi_corr_angle as angle  # noqa: E402

# per report with an angle, counted from the first: where the step goes against its window
EDGES = {2: "copy_end", 5: "after_copy", 8: "guard_start", 11: "before_guard", 14: "middle"}


def plan(configs):
    """Step samples per configuration, placed against the reference windows."""
    steps = []
    for part, config in enumerate(configs):
        mode_4k, guard = config[0], config[1]
        n = ofdm.fft_size(mode_4k)
        g = ofdm.guard_length(mode_4k, guard)
        expected = angle.reports(*config)
        windows = [e[2] for e in expected if e[0] == "PEAK" and e[3]]
        for index, edge in EDGES.items():
            if index >= len(windows):
                continue
            peak = windows[index]
            sample = {"copy_end": peak + n, "after_copy": peak + n + 1, "guard_start": peak - g + 1,
                      "before_guard": peak - g, "middle": peak + n // 2}[edge]
            steps.append((part, sample))
    return steps


def expected_reports(config, steps):
    """The reference reports, with the angle taken away where the rule drops it."""
    mode_4k, guard = config[0], config[1]
    n = ofdm.fft_size(mode_4k)
    g = ofdm.guard_length(mode_4k, guard)
    events = angle.reports(*config)
    pending = sorted(steps)
    seen = False
    position = 0
    peak = 0
    kept = []
    for event in events:
        # a step whose sample precedes the report's w + 7 sample is taken first
        while pending and pending[0] < event[1] - 1:
            seen, position = True, pending.pop(0)
        if event[0] == "PEAK":
            peak = event[2]
            kept.append(event)
            continue
        distance = (peak + n - position) % 65536
        if not (seen and distance < n + g):
            kept.append(event)
        if seen and distance < 32768:
            seen = False
    return kept


def check(stimulus, steps_path, log):
    configs = angle.read_stimulus(stimulus)
    steps = [tuple(int(v) for v in row.split()) for row in Path(steps_path).read_text().splitlines() if row]
    parts, done = angle.read_log(log)
    stepped = [line for line in Path(log).read_text().splitlines() if line.startswith("STEP ")]
    results = []
    if not done:
        results.append((False, "the run did not finish (no DONE line in %s)" % log))
    if len(stepped) != len(steps):
        results.append((False, "%d steps driven, %d planned" % (len(stepped), len(steps))))
    for part, (config, seen) in enumerate(zip(configs, parts)):
        name = "%s G code %d" % ("4K" if config[0] else "2K", config[1])
        mine = [s for p, s in steps if p == part]
        expected = expected_reports(config, mine)
        dropped = sum(1 for e in angle.reports(*config) if e[0] == "CFO") - sum(1 for e in expected if e[0] == "CFO")
        mismatch = [(e, s) for e, s in zip(expected, seen) if e != s]
        if len(seen) != len(expected) or mismatch:
            if mismatch:
                first = "expected %s, seen %s" % (angle.describe(mismatch[0][0]), angle.describe(mismatch[0][1]))
            elif len(seen) < len(expected):
                first = "expected %s, seen none" % angle.describe(expected[len(seen)])
            else:
                first = "expected none, seen %s" % angle.describe(seen[len(expected)])
            results.append((False, "%s: %d reports seen, %d expected, first difference: %s"
                            % (name, len(seen), len(expected), first)))
        elif dropped == 0:
            results.append((False, "%s: the plan drops no angle, so the rule is not exercised" % name))
        else:
            results.append((True, "%s: %d steps, %d angles dropped, every report as the rule gives"
                            % (name, len(mine), dropped)))
    for ok, text in results:
        print(("pass  " if ok else "FAIL  ") + text)
    passed = sum(1 for ok, _ in results if ok)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if results and passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["stimulus", "check"])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.action == "stimulus":
        stimulus, steps_path = args.files
        angle.write_stimulus(stimulus)
        steps = plan(angle.read_stimulus(stimulus))
        Path(steps_path).write_text("".join("%d %d\n" % step for step in steps))
        return 0
    stimulus, steps_path, log = args.files
    return check(stimulus, steps_path, log)


if __name__ == "__main__":
    sys.exit(main())
