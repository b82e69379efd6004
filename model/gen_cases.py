"""Regenerates every case in tests/cases: python3 -m model.gen_cases [--out DIR] [CASE ...]

Extra params.hex words (16 and up) differ by kind of case; each params.hex names its words in
its second line, and tests/cases/README.rst explains them.
"""

import argparse
import math
from pathlib import Path

import numpy as np

from . import carrier_path, channel, ofdm, sample_path, vectors
from .channel import Channel, Path as Echo

ROOT = Path(__file__).resolve().parent.parent
THR_HI = 0x80
THR_LO = 0x40

# the frequency interpolator's tap count, the default of the top's INTERP_TAPS
INTERP_TAPS = 2

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def symbols_for(mode_4k, guard, count, seed, first_symbol, qam16, period=None):
    tx = ofdm.Transmitter(mode_4k, guard, qam16, seed, first_symbol)
    made = [tx.next_symbol()[1] for _ in range(period or count)]
    return [made[i % len(made)] for i in range(count)]


def cfo_word(cfo, mode_4k):
    return round(cfo * (1 << 24) / ofdm.fft_size(mode_4k)) % (1 << 24)


def split_cfo(cfo):
    integer = round(cfo)
    return integer, round((cfo - integer) * 65536)


def received(mode_4k, guard, symbols, chan, count):
    return chan.receive(channel.Waveform(mode_4k, guard, symbols), count)


def adc_samples(mode_4k, chan, signal):
    power = sum(abs(path.gain) ** 2 for path in chan.paths)
    return channel.quantize(signal, channel.adc_gain(mode_4k) / math.sqrt(power))


def first_useful(chan, mode_4k, guard):
    """ADC index of the useful part of the first symbol whose guard starts at or after sample 0."""
    length = ofdm.symbol_length(mode_4k, guard)
    first = math.ceil(chan.timing / length)
    time = first * length + ofdm.guard_length(mode_4k, guard)
    return first, round((time - chan.timing) * (1 + chan.sco))


def longest_delay(chan):
    return math.ceil(max(p.delay for p in chan.paths))


def isi_free(mode_4k, guard, chan):
    return ofdm.guard_length(mode_4k, guard) - longest_delay(chan)


def write_adc(folder, i, q):
    vectors.write_lines(folder / "adc.hex", vectors.pack_samples(i, q), 6)


# sample path cases

def samples_case(folder, sco, cfo, seed):
    mode_4k, guard = False, 0
    length = ofdm.symbol_length(mode_4k, guard)
    symbols = symbols_for(mode_4k, guard, 3, seed, 17, True)
    word = cfo_word(cfo, mode_4k)
    chan = Channel([Echo(0, 1.0), Echo(7, 0.3 + 0.2j)], cfo=cfo, sco=sco / (1 << 24),
                   timing=length * 0.5 + 0.3, snr_db=30, seed=seed)
    signal = received(mode_4k, guard, symbols, chan, 2 * length)
    ofdm_i, ofdm_q = adc_samples(mode_4k, chan, signal)

    # full-scale segments: positive and negative constants, and the 1.25-gain pattern
    segment = 512
    top, bottom = 2047, -2048
    pattern = np.resize([bottom, top, top, bottom], segment)
    full_i = np.concatenate([np.full(segment, top), pattern, np.full(segment, bottom)])
    full_q = np.concatenate([np.full(segment, top), pattern, np.full(segment, top)])
    adc_i = np.concatenate([ofdm_i, full_i])
    adc_q = np.concatenate([ofdm_q, full_q])

    rot_i, rot_q, frw_i, frw_q, phases, sources = sample_path.sample_path(adc_i, adc_q, sco, word)
    full_start = int(np.nonzero(sources >= len(ofdm_i))[0][0])
    clipped = sample_path.rotation_overflow(frw_i, frw_q, phases)
    odd_45 = ((phases + (1 << 13)) >> 14) % 256 == 128
    at_45 = np.nonzero(odd_45 & clipped & (np.arange(len(phases)) >= full_start))[0]

    write_adc(folder, adc_i, adc_q)
    vectors.write_lines(folder / "fft_smp.hex", vectors.pack_samples(rot_i, rot_q), 6)
    first, timing = first_useful(chan, mode_4k, guard)
    params = {
        "mode_4k": 0, "guard": guard, "sco": sco, "cfo_word": word, "thr_hi": THR_HI,
        "thr_lo": THR_LO, "adc_samples": len(adc_i), "fft_samples": len(rot_i),
        "timing_offset": timing, "symbol_length": length, "true_cfo_word": word,
        "full_scale_adc": len(ofdm_i), "full_scale_fft": full_start,
        "saturated": int(clipped.sum()), "first_saturated": int(np.nonzero(clipped)[0][0]),
        "at_45_degrees": len(at_45), "first_at_45": int(at_45[0]), "seed": seed,
    }
    vectors.write_params(folder / "params.hex", params, [
        "full_scale_adc", "full_scale_fft", "saturated", "first_saturated", "at_45_degrees",
        "first_at_45", "seed"])
    return params


@case
def samples_2k(folder):
    return samples_case(folder, sco=20000, cfo=4.37, seed=11)


@case
def samples_2k_slow(folder):
    return samples_case(folder, sco=-20000, cfo=-2.61, seed=12)


# carrier path cases

FFT_GAIN = 8.0


def fft_engine(x_i, x_q, start, mode_4k):
    """Carriers of the FFT engine for the window at start, as the interface defines them.

    y = round(8 / sqrt(N) sum_n x_n exp(-j 2 pi k' n / N)), halves away from zero, saturated to
    17 bits, with x the 12-bit FFT-port samples.
    """
    n = ofdm.fft_size(mode_4k)
    x = x_i[start:start + n] + 1j * x_q[start:start + n]
    c = np.fft.fft(x)[ofdm.carrier_bins(mode_4k)] * (FFT_GAIN / math.sqrt(n))
    top = (1 << 16) - 1

    def rounded(v):
        v = np.where(v >= 0, np.floor(v + 0.5), np.ceil(v - 0.5))
        return np.clip(v, -top - 1, top).astype(np.int64)

    return rounded(c.real), rounded(c.imag)


def unit_amplitude(mode_4k, chan):
    """Data-carrier amplitude of a unit channel after the ADC and the FFT engine."""
    power = sum(abs(path.gain) ** 2 for path in chan.paths)
    n = ofdm.fft_size(mode_4k)
    return round(channel.adc_gain(mode_4k) / math.sqrt(power) * FFT_GAIN * math.sqrt(n))


def carrier_symbols(mode_4k, guard, count, paths, early, seed, first_symbol, qam16, snr_db):
    """FFT-engine carriers of count symbols, each window early samples before its guard end."""
    length = ofdm.symbol_length(mode_4k, guard)
    g = ofdm.guard_length(mode_4k, guard)
    symbols = symbols_for(mode_4k, guard, count + 1, seed, first_symbol, qam16)
    chan = Channel(paths, snr_db=snr_db, seed=seed, timing=0.0)
    signal = received(mode_4k, guard, symbols, chan, (count + 1) * length)
    x_i, x_q = adc_samples(mode_4k, chan, signal)
    carriers = [fft_engine(x_i, x_q, s * length + g - early, mode_4k) for s in range(count)]
    return carriers, chan


def carriers_case(folder, mode_4k, guard, count, paths, early, seed, first_symbol, qam16, snr_db):
    length = ofdm.symbol_length(mode_4k, guard)
    carriers, chan = carrier_symbols(mode_4k, guard, count, paths, early, seed, first_symbol, qam16,
                                     snr_db)

    model = carrier_path.CarrierPath(mode_4k, INTERP_TAPS)
    kmax = ofdm.last_carrier(mode_4k)
    first = np.zeros(kmax + 1, dtype=np.int64)
    first[0] = 1
    last = np.zeros(kmax + 1, dtype=np.int64)
    last[-1] = 1
    carrier_words = []
    dmp_words = []
    status_words = []
    for s in range(count):
        y_i, y_q = carriers[s]
        carrier_words.append(vectors.pack_carriers(y_i, y_q, first, last))
        out = model.symbol(y_i, y_q)
        dmp_words.append(vectors.pack_demapper(out["pilot"], out["tps"], out["first"],
                                               out["yh_i"], out["yh_q"], out["h2"]))
        status_words.append(out["sp_phase"] | int(out["phase_known"]) << 2
                            | out["doppler_class"] << 4 | (out["int_offset"] & 0xFF) << 8
                            | int(out["int_valid"]) << 16 | out["detected_phase"] << 18)

    carrier_words = np.concatenate(carrier_words)
    dmp_words = np.concatenate(dmp_words)
    vectors.write_lines(folder / "carriers.hex", carrier_words, 9)
    vectors.write_lines(folder / "dmp.hex", dmp_words, 12)
    vectors.write_lines(folder / "symbols.hex", status_words, 8,
                        "per symbol: [1:0] sp_phase [2] known [5:4] doppler class [15:8] "
                        "int_offset [16] int_valid [19:18] detected phase")
    params = {
        "mode_4k": int(mode_4k), "guard": guard, "thr_hi": THR_HI, "thr_lo": THR_LO,
        "carriers": len(carrier_words), "dmp_words": len(dmp_words), "symbol_length": length,
        "first_symbol": first_symbol, "symbols": count,
        "amplitude": unit_amplitude(mode_4k, chan), "taps": model.taps, "early": early,
        "snr_db": snr_db, "seed": seed,
    }
    vectors.write_params(folder / "params.hex", params, [
        "first_symbol", "symbols", "amplitude", "taps", "early", "snr_db", "seed"])
    return params


@case
def carriers_2k(folder):
    # a strong fast echo drives the doppler class through 2 and 3
    paths = [Echo(0, 0.8), Echo(23, 0.6j, doppler=1300.0)]
    return carriers_case(folder, False, 2, 7, paths, early=12, seed=21, first_symbol=6,
                         qam16=True, snr_db=28)


@case
def carriers_4k(folder):
    paths = [Echo(0, 0.8), Echo(61, -0.3 + 0.25j, doppler=250.0)]
    return carriers_case(folder, True, 2, 6, paths, early=24, seed=22, first_symbol=41,
                         qam16=False, snr_db=30)


# adc cases for closed-loop runs

def adc_case(folder, mode_4k, guard, count, cfo, sco, timing, paths, snr_db, seed, first_symbol,
             qam16, deadline_symbols, period=None, tx=False):
    length = ofdm.symbol_length(mode_4k, guard)
    samples = count * length
    symbols = symbols_for(mode_4k, guard, count + 2 + int(timing // length), seed, first_symbol,
                          qam16, period)
    chan = Channel(paths, cfo=cfo, sco=sco / (1 << 24), timing=timing, snr_db=snr_db, seed=seed,
                   phase=0.4)
    if period:
        # one period of noise and signal, repeated, so the stream is exactly periodic
        chan_once = Channel(paths, cfo=cfo, timing=timing, snr_db=snr_db, seed=seed, phase=0.4)
        signal = received(mode_4k, guard, symbols, chan_once, period * length)
        signal = np.tile(signal, count // period)
    else:
        signal = received(mode_4k, guard, symbols, chan, samples)
    adc_i, adc_q = adc_samples(mode_4k, chan, signal)
    write_adc(folder, adc_i, adc_q)

    first, timing_offset = first_useful(chan, mode_4k, guard)
    integer, fraction = split_cfo(cfo)
    n = ofdm.fft_size(mode_4k)
    params = {
        "mode_4k": int(mode_4k), "guard": guard, "sco": sco, "cfo_word": 0, "thr_hi": THR_HI,
        "thr_lo": THR_LO, "adc_samples": len(adc_i), "timing_offset": timing_offset,
        "symbol_length": length, "true_cfo_word": cfo_word(cfo, mode_4k),
        "first_symbol": (first_symbol + first) % ofdm.SYMBOLS_PER_FRAME,
        "int_offset": integer, "cfo_frac": fraction, "snr_db": snr_db,
        "lock_deadline": deadline_symbols * length,
        "window_early": isi_free(mode_4k, guard, chan),
        "window_late": ofdm.guard_length(mode_4k, guard) // 16 + longest_delay(chan),
        "cfo_tolerance": (1 << 24) // n // 16, "period": (period or 0) * length, "seed": seed,
    }
    extra = ["first_symbol", "int_offset", "cfo_frac", "snr_db", "lock_deadline", "window_early",
             "window_late", "cfo_tolerance", "period", "seed"]
    if tx:
        # the transmitted points of every symbol from the symbol of word 10 on
        sent = symbols[first:first + count - 1]
        points = np.concatenate(sent) * 4096
        point_i = np.round(points.real).astype(np.int64)
        point_q = np.round(points.imag).astype(np.int64)
        words = (point_i & 0xFFFF) << 16 | (point_q & 0xFFFF)
        vectors.write_lines(folder / "tx.hex", words, 8,
                            "per carrier k = 0..Kmax of each symbol: [31:16] i, [15:0] q, "
                            "4096 = 1.0")
        params.update(tx_symbols=len(sent), amplitude=unit_amplitude(mode_4k, chan))
        extra += ["tx_symbols", "amplitude"]
    vectors.write_params(folder / "params.hex", params, extra)
    return params


@case
def acq_2k(folder):
    paths = [Echo(0, 1.0), Echo(30, 0.4 - 0.2j)]
    return adc_case(folder, False, 3, 14, cfo=3.3, sco=671, timing=1.37 * 2560 + 0.4,
                    paths=paths, snr_db=25, seed=31, first_symbol=9, qam16=True,
                    deadline_symbols=7)


@case
def acq_4k(folder):
    paths = [Echo(0, 1.0), Echo(45, 0.35j)]
    return adc_case(folder, True, 2, 10, cfo=-2.7, sco=-1007, timing=0.61 * 4608 + 0.7,
                    paths=paths, snr_db=25, seed=32, first_symbol=60, qam16=False,
                    deadline_symbols=7)


@case
def restart(folder):
    # 40/33 carriers keeps the carrier phase continuous over the 4-symbol period of 4 x 2,112
    paths = [Echo(0, 1.0), Echo(9, 0.3 + 0.3j)]
    return adc_case(folder, False, 0, 32, cfo=40 / 33, sco=0, timing=4 * 2112.0, paths=paths,
                    snr_db=25, seed=41, first_symbol=0, qam16=True, deadline_symbols=2,
                    period=4)


@case
def resume(folder):
    # guard 1/4 (G = 512), so a 100-sample error lies inside the G/2 resume search and a
    # 1,000-sample error does not; 1.2 carriers keeps the phase continuous over 4 x 2,560
    paths = [Echo(0, 1.0), Echo(21, 0.3 - 0.2j)]
    return adc_case(folder, False, 3, 16, cfo=1.2, sco=0, timing=4 * 2560.0, paths=paths,
                    snr_db=25, seed=61, first_symbol=0, qam16=True, deadline_symbols=2,
                    period=4)


# One period of four symbols for the restart set, played in a loop. Each carrier offset makes the
# phase advance a whole number of cycles over the period.

@case
def restart_2k_g16(folder):
    paths = [Echo(0, 1.0), Echo(14, 0.25 + 0.3j)]
    return adc_case(folder, False, 1, 4, cfo=20 / 17, sco=0, timing=4 * 2176.0, paths=paths,
                    snr_db=25, seed=71, first_symbol=0, qam16=True, deadline_symbols=2,
                    period=4)


@case
def restart_2k_g8(folder):
    paths = [Echo(0, 1.0), Echo(27, -0.3 + 0.2j)]
    return adc_case(folder, False, 2, 4, cfo=-14 / 9, sco=0, timing=4 * 2304.0, paths=paths,
                    snr_db=25, seed=72, first_symbol=0, qam16=True, deadline_symbols=2,
                    period=4)


@case
def restart_4k_g32(folder):
    paths = [Echo(0, 1.0), Echo(19, 0.3 + 0.3j)]
    return adc_case(folder, True, 0, 4, cfo=40 / 33, sco=0, timing=4 * 4224.0, paths=paths,
                    snr_db=25, seed=73, first_symbol=0, qam16=False, deadline_symbols=2,
                    period=4)


@case
def restart_4k_g4(folder):
    paths = [Echo(0, 1.0), Echo(70, 0.2 - 0.35j)]
    return adc_case(folder, True, 3, 4, cfo=-0.6, sco=0, timing=4 * 5120.0, paths=paths,
                    snr_db=25, seed=74, first_symbol=0, qam16=False, deadline_symbols=2,
                    period=4)


@case
def window_move(folder):
    # every guard end lies midway between two block ends of the correlator when smp_count runs
    # two ahead of the ADC index, so noise moves the window between them
    paths = [Echo(0, 1.0), Echo(6, 0.3j)]
    return adc_case(folder, False, 0, 24, cfo=0.15, sco=0, timing=632.0, paths=paths,
                    snr_db=30, seed=61, first_symbol=20, qam16=True, deadline_symbols=7, tx=True)


RAMP_MOVE = 4


@case
def window_ramp(folder):
    # carriers for the windows of window_move, played in place of the transform, so that the
    # symbol of a window move can be checked bit for bit; ramp.hex holds that symbol for a move
    # of -4 and +4 samples at each window from 1 on, with no move before it
    settings = dict(mode_4k=False, guard=0, count=9, paths=[Echo(0, 1.0), Echo(6, 0.3j)], early=2,
                    seed=62, first_symbol=20, qam16=True, snr_db=30)
    params = carriers_case(folder, **settings)
    carriers, _ = carrier_symbols(**settings)
    words = []
    for first in range(1, settings["count"]):
        for move in (-RAMP_MOVE, RAMP_MOVE):
            model = carrier_path.CarrierPath(False, INTERP_TAPS)
            for s in range(first):
                assert not model.symbol(*carriers[s])["int_valid"]
            out = model.symbol(*carriers[first], move=move)
            assert not out["int_valid"]
            words.append(vectors.pack_demapper(out["pilot"], out["tps"], out["first"],
                                               out["yh_i"], out["yh_q"], out["h2"]))
    vectors.write_lines(folder / "ramp.hex", np.concatenate(words), 12,
                        "window w = 1.. of a move by -4, then +4, each one symbol of dmp.hex words")
    params.update(ramp_first=1, ramp_last=settings["count"] - 1, ramp_move=RAMP_MOVE)
    vectors.write_params(folder / "params.hex", params, [
        "first_symbol", "symbols", "amplitude", "taps", "early", "snr_db", "seed", "ramp_first",
        "ramp_last", "ramp_move"])
    return params


@case
def workload(folder):
    paths = [Echo(0, 1.0), Echo(40, 0.25)]
    return adc_case(folder, False, 3, 10, cfo=0.2, sco=168, timing=0.2 * 2560, paths=paths,
                    snr_db=30, seed=51, first_symbol=0, qam16=True, deadline_symbols=7)


def main():
    parser = argparse.ArgumentParser(description="regenerate the test cases")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        folder = Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        params = CASES[name](folder)
        size = sum(f.stat().st_size for f in folder.iterdir())
        counts = ("adc_samples", "fft_samples", "carriers", "dmp_words")
        shown = " ".join("%s=%s" % (k, params[k]) for k in counts if params.get(k))
        print("%-16s %8d bytes  %s" % (name, size, shown))


if __name__ == "__main__":
    main()
