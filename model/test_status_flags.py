import pytest

import random

from .status_flags import (IDLE, LOCKED, LOST_BIT, OVERFLOW_BIT, RESUME, SEARCH, VERIFY, CoreReports,
                           LockStates, LossFinder, Peak, StickyStatus)

HIT = Peak(hi=True, lo=True, agree=True, near=True)
MISS = Peak(hi=True, lo=False, agree=True, near=True)
FAR = Peak(hi=True, lo=True, agree=False, near=False)
WEAK = Peak()

LOST = 1 << LOST_BIT
OVERFLOW = 1 << OVERFLOW_BIT


def locked_detector():
    detector = LockStates()
    detector.step()
    for _ in range(4):
        assert not detector.step(peak=HIT)
    assert detector.state == LOCKED
    return detector


# lock detector

def test_third_miss_is_the_loss():
    detector = locked_detector()
    assert not detector.step(peak=MISS)
    assert not detector.step(peak=MISS)
    assert detector.state == LOCKED
    assert detector.step(peak=MISS)
    assert detector.state == SEARCH


def test_hit_restarts_the_miss_count():
    detector = locked_detector()
    for peak in (MISS, MISS, HIT, MISS, MISS):
        assert not detector.step(peak=peak)
    assert detector.state == LOCKED
    assert detector.step(peak=FAR)


@pytest.mark.parametrize("event, state", [
    (dict(run=False), IDLE),
    (dict(context_drop=True), SEARCH),
    (dict(ctx_load=True), RESUME),
    (dict(resume_valid=True), RESUME),
])
def test_other_exits_from_locked_are_not_losses(event, state):
    detector = locked_detector()
    detector.step(peak=MISS)
    detector.step(peak=MISS)
    assert not detector.step(peak=MISS, **event)
    assert detector.state == state


def test_core_reset_is_not_a_loss():
    detector = locked_detector()
    detector.step(peak=MISS)
    detector.step(peak=MISS)
    detector.reset()
    assert detector.state == IDLE
    assert not detector.step(peak=MISS)


def test_failed_resume_and_verify_are_not_losses():
    detector = locked_detector()
    detector.step(resume_valid=True)
    assert detector.state == RESUME
    assert not detector.step(peak=WEAK)
    assert detector.state == SEARCH
    assert not detector.step(peak=HIT)
    assert detector.state == VERIFY
    assert not detector.step(peak=WEAK)
    assert detector.state == SEARCH


def test_settling_after_resume_counts_misses():
    detector = locked_detector()
    detector.step(resume_valid=True)
    assert not detector.step(peak=HIT)
    assert detector.state == LOCKED and detector.settling
    assert not detector.step(peak=FAR)
    assert not detector.step(peak=FAR)
    assert detector.step(peak=FAR)


def test_miss_count_starts_again_after_a_wake_up():
    detector = locked_detector()
    detector.step(peak=MISS)
    detector.step(peak=MISS)
    detector.step(resume_valid=True)
    detector.step(peak=HIT)
    assert not detector.step(peak=MISS)
    assert not detector.step(peak=MISS)
    assert detector.step(peak=MISS)


# core side

def test_loss_between_snapshots_is_reported_once():
    core = CoreReports()
    assert core.cycle(lost=True) is None
    assert core.cycle() is None
    assert core.cycle(take=True) == (False, True)
    assert core.cycle(take=True) == (False, False)


def test_loss_in_the_take_cycle_goes_into_that_snapshot():
    core = CoreReports()
    assert core.cycle(lost=True, take=True) == (False, True)
    assert core.cycle(take=True) == (False, False)


def test_core_reset_drops_an_unreported_loss():
    core = CoreReports()
    core.cycle(lost=True, overflow=True)
    core.reset()
    assert core.cycle(take=True) == (False, False)


# reg side

def test_set_and_clear():
    status = StickyStatus()
    assert status.read() == 0
    status.cycle(report=(False, True))
    assert status.read() == LOST
    status.cycle()
    status.cycle(write=0xFFFF_FF7F)
    assert status.read() == LOST
    status.cycle(write=LOST)
    assert status.read() == 0


def test_set_wins_over_a_clearing_write():
    status = StickyStatus()
    status.cycle(report=(True, True), write=LOST | OVERFLOW)
    assert status.read() == LOST | OVERFLOW
    status.cycle(report=(False, True), write=LOST | OVERFLOW)
    assert status.read() == LOST


def test_bits_clear_alone():
    status = StickyStatus()
    status.cycle(report=(True, True))
    status.cycle(write=OVERFLOW)
    assert status.read() == LOST
    status.cycle(report=(True, False), write=LOST)
    assert status.read() == OVERFLOW


def test_register_reset_clears_both():
    status = StickyStatus()
    status.cycle(report=(True, True))
    status.reset()
    assert status.read() == 0


# whole path

def test_loss_that_recovers_between_two_polls_is_seen():
    detector = locked_detector()
    core = CoreReports()
    status = StickyStatus()
    peaks = [MISS, MISS, MISS, HIT, HIT, HIT, HIT]
    for cycle, peak in enumerate(peaks):
        lost = detector.step(peak=peak)
        report = core.cycle(lost=lost, take=cycle % 3 == 2)
        if report is not None:
            status.cycle(report=report)
    assert detector.state == LOCKED
    status.cycle(report=core.cycle(take=True))
    assert status.read() == LOST



# the register block's finder against the detector's decision
def random_steps(seed, count):
    chooser = random.Random(seed)
    peaks = [HIT, HIT, MISS, FAR, WEAK, None, None, None]
    for _ in range(count):
        yield dict(run=chooser.random() > 0.01, context_drop=chooser.random() < 0.01,
                   ctx_load=chooser.random() < 0.005, resume_valid=chooser.random() < 0.005,
                   peak=chooser.choice(peaks))


@pytest.mark.parametrize("seed", range(8))
def test_finder_sees_each_decided_loss_one_cycle_later(seed):
    detector = LockStates()
    finder = LossFinder()
    decided = False
    losses = 0
    for step in random_steps(seed, 20000):
        assert finder.cycle(detector.state, step["context_drop"]) == decided
        decided = detector.step(**step)
        losses += decided
    assert losses > 10


def test_finder_ignores_a_context_drop_from_locked():
    detector = locked_detector()
    finder = LossFinder()
    finder.cycle(detector.state, True)
    assert not detector.step(context_drop=True)
    assert detector.state == SEARCH
    assert finder.locked_before and detector.state & 1
    assert not finder.cycle(detector.state, False)
