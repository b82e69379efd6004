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
