import argparse
import sys
from dataclasses import dataclass

# Sleep and resume: sleep-clock calibration and resume arithmetic

CAL_NOMINAL = 9142857
RATE_RESET = 525
RATE_MIN = 480
RATE_MAX = 840
MASK24 = (1 << 24) - 1
CORE_NS = 40.0 / 3.0
SAMPLE_NS = 109.375


# values derived from CORE_RATE, the core cycles per 64 nominal samples

def rate_weight(rate):
    """Weight of the gap remainder, round(33600 / K): 64 at 525, as in release 1.3.1."""
    return (2 * 33600 // rate + 1) >> 1


def rate_phase(rate):
    """Phase coefficient, round(2^21 / K): the 1/32 samples in a core cycle, scaled by 2^10."""
    return ((1 << 22) // rate + 1) >> 1


def gap_limit(rate):
    """Gap limit in core cycles, ceil(K / 4) + 4."""
    return (rate + 3) // 4 + 4


def derive_bitwise(rate):
    """The register block's two restoring dividers, one quotient bit of each a cycle."""
    dividends = [1 << 22, 67200]
    remainders = [0, 0]
    for _ in range(23):
        for index in range(2):
            shifted = ((remainders[index] & 0x3FF) << 1) | (dividends[index] >> 22)
            fits = shifted >= rate
            remainders[index] = shifted - rate if fits else shifted
            dividends[index] = ((dividends[index] << 1) & ((1 << 23) - 1)) | int(fits)
    phase = ((dividends[0] + 1) >> 1) & 0x1FFF
    weight = ((dividends[1] + 1) >> 1) & 0x7F
    return weight, phase, gap_limit(rate) & 0xFF


def gap_count(cycles, rate):
    """Gap counters (Q, R) after a number of counted cycles, R in units of 1/K sample."""
    return divmod(64 * cycles, rate)


def remainder_error(rate, weight=None):
    """Worst error in samples of R x weight / 2^15 standing for R / K, over R = 0 to K - 1."""
    weight = rate_weight(rate) if weight is None else weight
    return max(abs(remainder * weight / 32768.0 - remainder / rate) for remainder in range(rate))


def window_value(count, phase_start, phase_end, rate=RATE_RESET):
    """V = 32 N + (((c_end - c_start) * phase + 512) >>> 10), in 1/32 sample; phase is 3995 at 525."""
    return 32 * count + (((phase_end - phase_start) * rate_phase(rate) + 512) >> 10)


def window_valid(count, phase_start, phase_end, rate=RATE_RESET):
    value = window_value(count, phase_start, phase_end, rate)
    return phase_start < 16 and phase_end < 16 and count < (1 << 19) - 1 and 0 <= value <= MASK24


def average(cal, value, measured):
    """cal_samples after a valid window: V itself first, then a quarter of the difference."""
    if not measured:
        return value & MASK24
    return (cal + ((value - cal + 2) >> 2)) & MASK24


@dataclass
class Resume:
    missed: int
    symbols: int
    offset: int
    phase: int
    quotient_bad: bool


def resume(off_count, cal, gap_q, gap_r, symbol_length, cfo, rate=RATE_RESET):
    """Resume words from the off count D, C = cal_samples and the gap counters (Q, R)."""
    total = (off_count * cal + (gap_q << 15) + gap_r * rate_weight(rate) - (1 << 14)) & ((1 << 49) - 1)
    missed = 0 if total >> 48 else total >> 15
    symbols, offset = divmod(missed, symbol_length)
    return Resume(missed, symbols & 0xFFFF, offset, (cfo * missed) & MASK24, symbols > 0xFFFF)


def divide_bitwise(missed, symbol_length, cfo):
    """The sequencer's restoring divider and phase product, one bit of M a step."""
    dividend = missed & ((1 << 34) - 1)
    remainder = 0
    phase = 0
    for _ in range(34):
        top = dividend >> 33
        shifted = (remainder << 1) | top
        fits = shifted >= symbol_length
        remainder = shifted - symbol_length if fits else shifted
        phase = ((phase << 1) + (cfo if top else 0)) & MASK24
        dividend = ((dividend << 1) & ((1 << 34) - 1)) | int(fits)
    return dividend, remainder, phase


# check of the calibration bench's log against the model and the true timing

WINDOW_BOUND_CYCLES = 4


def window_bound(rate=RATE_RESET):
    """Error bound of one window in 1/32 sample: 4 core cycles and the rounding of the phase term."""
    return WINDOW_BOUND_CYCLES * 32 * 64 / rate + 0.5


def run_rate(run):
    """CORE_RATE of a run from its header; a header without it is a run at the reset value."""
    return int(run.get("core_rate", RATE_RESET)) if run else RATE_RESET


def parse(line):
    words = line.split()
    return words[0], {key: value for key, value in (word.split("=", 1) for word in words[1:] if "=" in word)}


class Checker:
    def __init__(self, fault=None):
        self.fault = fault
        self.passed = 0
        self.failed = 0
        self.sleeps = []

    def result(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def check_log(self, path):
        run = None
        done = False
        windows = []
        with open(path) as log:
            for line in log:
                if line.startswith("CALIBRATION ") and "ppm=" in line:
                    _, run = parse(line)
                elif line.startswith("WINDOW "):
                    windows.append(parse(line)[1])
                elif line.startswith("SLEEP "):
                    self.check_sleep(path, run, parse(line)[1])
                elif line.startswith("ERROR"):
                    self.result(False, f"{path}: bench: {line.strip()}")
                elif line.startswith("CALIBRATION DONE"):
                    done = parse(line)[1].get("errors") == "0"
        if run is None:
            self.result(False, f"{path}: no run header")
            return
        self.result(done, f"{path}: bench ran to its end without errors")
        self.check_windows(path, windows, run_rate(run))

    def check_windows(self, path, windows, rate):
        exact = True
        worst = 0.0
        for window in windows:
            count = int(window["count"])
            start = int(window["phase_start"])
            end = int(window["phase_end"])
            value = window_value(count, start, end, rate)
            expected = average(int(window["cal_before"]), value, window["first"] == "0")
            if not window_valid(count, start, end, rate) or expected != int(window["cal_after"]):
                exact = False
                print(f"info  {path}: window {window['index']}: cal_samples {window['cal_after']}, model {expected}")
            true_value = 32.0 * (float(window["t_end"]) - float(window["t_start"])) / SAMPLE_NS
            worst = max(worst, abs(value - true_value))
        self.result(exact and len(windows) > 0, f"{path}: {len(windows)} windows, cal_samples bit for bit with the model")
        self.result(len(windows) > 0 and worst <= window_bound(rate),
                    f"{path}: worst window error {worst:.2f} of 1/32 sample against the bound {window_bound(rate):.2f}")

    def check_sleep(self, path, run, sleep):
        number = {key: int(value) for key, value in sleep.items() if not key.startswith("t_")}
        length = number["length"]
        guard = number["guard_length"]
        off_count = number["off_count"]
        if self.fault == "off-count":
            off_count += 1
        model = resume(off_count, number["cal"], number["gap_q"], number["gap_r"], number["symbol_length"], number["cfo"],
                       run_rate(run))
        rtl_missed = number["symbols"] * number["symbol_length"] + number["offset"]
        label = f"{path}: off {length} sleep cycles, G = {guard}"

        exact = (not model.quotient_bad and (model.symbols, model.offset, model.phase)
                 == (number["symbols"], number["offset"], number["phase"]))
        self.result(exact, f"{label}: resume words {number['symbols']}, {number['offset']}, {number['phase']} "
                           f"against the model's {model.symbols}, {model.offset}, {model.phase}")

        edges_ok = (number["edge_end"] - number["edge_off"] == length and off_count == length
                    and number["edge_end"] - number["edge_power"] == number["lead"]
                    and number["restart_cycles"] in (3, 4))
        self.result(edges_ok, f"{label}: {number['edge_end'] - number['edge_off']} sleep edges off, tuner request "
                              f"{number['edge_end'] - number['edge_power']} before the end, core clock after "
                              f"{number['restart_cycles']} cycles")

        true_missed = (float(sleep["t_burst"]) - float(sleep["t_last"])) / SAMPLE_NS - 1.0
        error = rtl_missed - true_missed
        off_ratio = (float(sleep["t_end"]) - float(sleep["t_off"])) / (length * SAMPLE_NS)
        cal_ppm = (number["cal"] / 32768.0 / off_ratio - 1.0) * 1e6
        self.result(abs(error) < guard / 8,
                    f"{label}: {rtl_missed} samples advanced, {true_missed:.2f} elapsed, error {error:+.2f} "
                    f"against G/8 = {guard / 8:g} (calibration {cal_ppm:+.3f} ppm)")
        self.sleeps.append((length, guard, float(run["ppm"]), float(run["jitter_ns"]), error, cal_ppm, path))

    def summary(self):
        if self.sleeps:
            print("info  off length  G     ppm      jitter ns  error (samples)  calibration (ppm)  G/8  G/2  log")
        for length, guard, ppm, jitter, error, cal_ppm, path in sorted(self.sleeps):
            print(f"info  {length:>10}  {guard:<4}  {ppm:+7.2f}  {jitter:9.2f}  {error:+15.2f}  {cal_ppm:+17.3f}  "
                  f"{guard / 8:<3g}  {guard / 2:<3g}  {path}")
        for length in sorted({sleep[0] for sleep in self.sleeps}):
            worst = max(abs(sleep[4]) for sleep in self.sleeps if sleep[0] == length)
            print(f"info  off length {length}: worst error {worst:.2f} samples")
        print(f"{self.passed} passed, {self.failed} failed")
        return self.failed == 0 and self.passed > 0


def main():
    parser = argparse.ArgumentParser(description="check calibration bench logs against the model")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--fault", choices=["off-count"], help="corrupt the logged off count by one")
    arguments = parser.parse_args()
    checker = Checker(arguments.fault)
    for path in arguments.logs:
        checker.check_log(path)
    sys.exit(0 if checker.summary() else 1)


if __name__ == "__main__":
    main()
