import random

from . import calibration


def test_window_value():
    # a nominal window: 285,714 samples and a phase that does not move
    assert calibration.window_value(285714, 5, 5) == 32 * 285714
    # one core cycle is 2048/525 of 1/32 sample, rounded
    assert calibration.window_value(1000, 3, 4) == 32000 + 4
    assert calibration.window_value(1000, 4, 3) == 32000 - 4
    assert calibration.window_value(1000, 0, 15) == 32000 + 59
    assert calibration.window_value(1000, 15, 0) == 32000 - 59
    assert not calibration.window_valid(1000, 16, 3)
    assert not calibration.window_valid((1 << 19) - 1, 0, 0)


def test_average():
    assert calibration.average(calibration.CAL_NOMINAL, 9142676, False) == 9142676
    assert calibration.average(9142676, 9142676 + 8, True) == 9142676 + 2
    assert calibration.average(9142676, 9142676 - 8, True) == 9142676 - 2
    # a difference of 1 or 2 moves by 0 or 1, of -2 or -3 by -1
    assert calibration.average(100, 101, True) == 100
    assert calibration.average(100, 102, True) == 101
    assert calibration.average(100, 98, True) == 100
    assert calibration.average(100, 97, True) == 99


def test_resume_nominal():
    # one second of nominal sleep clock is 9,142,857.14 samples; the gap
    # counters hold one sample, which the count of missed samples drops
    words = calibration.resume(32768, calibration.CAL_NOMINAL, 1, 0, 2112, 1)
    assert words.missed == 9142857
    assert (words.symbols, words.offset) == divmod(9142857, 2112)
    assert words.phase == 9142857
    assert not words.quotient_bad
    assert calibration.resume(0, calibration.CAL_NOMINAL, 0, 0, 2112, 1).missed == 0


def test_resume_quotient_limit():
    words = calibration.resume(0xFFFFFE, calibration.CAL_NOMINAL, 0, 0, 2112, 1)
    assert words.quotient_bad


def test_divider_matches_division():
    generator = random.Random(7)
    for _ in range(200):
        missed = generator.randrange(1 << 33)
        length = generator.choice([2112, 2176, 2304, 2560, 4224, 4352, 4608, 5120])
        cfo = generator.randrange(1 << 24)
        quotient, remainder, phase = calibration.divide_bitwise(missed, length, cfo)
        assert (quotient, remainder) == divmod(missed, length)
        assert phase == (cfo * missed) & calibration.MASK24


def test_rate_values():
    # release 1.3.1's constants at the reset value, and 90 MHz
    assert (calibration.rate_weight(525), calibration.rate_phase(525), calibration.gap_limit(525)) == (64, 3995, 136)
    assert (calibration.rate_weight(630), calibration.rate_phase(630), calibration.gap_limit(630)) == (53, 3329, 162)
    assert (calibration.rate_weight(480), calibration.rate_phase(480), calibration.gap_limit(480)) == (70, 4369, 124)
    assert (calibration.rate_weight(840), calibration.rate_phase(840), calibration.gap_limit(840)) == (40, 2497, 214)


def test_rate_derivation_bitwise():
    for rate in range(calibration.RATE_MIN, calibration.RATE_MAX + 1):
        assert calibration.derive_bitwise(rate) == (calibration.rate_weight(rate), calibration.rate_phase(rate),
                                                    calibration.gap_limit(rate))


def test_gap_limit_covers_sixteen_samples():
    for rate in range(calibration.RATE_MIN, calibration.RATE_MAX + 1):
        assert calibration.gap_limit(rate) >= 16 * rate / 64 + 3
        assert calibration.gap_limit(rate) <= 255


def test_phase_term_fits():
    # |c_end - c_start| <= 15 and the term is 8 bits signed
    for rate in range(calibration.RATE_MIN, calibration.RATE_MAX + 1):
        assert (15 * calibration.rate_phase(rate) + 512) >> 10 <= 127
        assert abs(calibration.rate_phase(rate) / 1024 - 2048 / rate) <= 0.5 / 1024


def test_gap_counters():
    for rate in (480, 525, 630, 840):
        quotient, remainder = calibration.gap_count(1000, rate)
        assert abs(quotient + remainder / rate - 1000 * 64 / rate) < 1e-9
        assert remainder < rate


def test_remainder_error_across_range():
    worst = max(calibration.remainder_error(rate) for rate in range(calibration.RATE_MIN, calibration.RATE_MAX + 1))
    assert worst < 0.04
    assert calibration.remainder_error(525) < 0.026


def test_remainder_error_catches_the_fixed_weight():
    # release 1.3.1's 2^6 left in place at 90 MHz: about 0.23 samples
    assert calibration.remainder_error(630, 64) > 0.2


def test_resume_at_rates():
    # 100 gap cycles and no off time: the advance is 100 x 64 / K samples, less one
    for rate in (480, 525, 630, 840):
        quotient, remainder = calibration.gap_count(100, rate)
        words = calibration.resume(0, calibration.CAL_NOMINAL, quotient, remainder, 2112, 1, rate)
        assert words.missed == round(100 * 64 / rate) - 1


def test_window_value_at_90_mhz():
    # one core cycle is 2048/630 of 1/32 sample
    assert calibration.window_value(1000, 3, 4, 630) == 32000 + 3
    assert calibration.window_value(1000, 0, 15, 630) == 32000 + 49
    assert calibration.window_value(1000, 0, 15, 525) == 32000 + 59
