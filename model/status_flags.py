from dataclasses import dataclass


# lock states (Timing recovery, States)
IDLE = 0
SEARCH = 1
VERIFY = 2
LOCKED = 3
RESUME = 4

# sticky STATUS bits (Baradero-SCE interface, Register map)
OVERFLOW_BIT = 6
LOST_BIT = 7


@dataclass(frozen=True)
class Peak:
    hi: bool = False
    lo: bool = False
    agree: bool = False
    near: bool = False


class LockStates:
    """State and counters of the lock detector, one decision per call, with the loss pulse.

    Only the parts that decide the state are kept: the grid, shifts and window moves do not
    change whether a step is a loss.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = IDLE
        self.verify_count = 0
        self.miss_count = 0
        self.settling = False
        self.context_loaded = False

    def step(self, run=True, context_drop=False, ctx_load=False, resume_valid=False, peak=None):
        state = self.state
        lost = False

        if not run:
            state = IDLE
        elif self.state == IDLE:
            state = RESUME if (self.context_loaded or ctx_load) and not context_drop else SEARCH
        elif context_drop:
            state = SEARCH
        elif ctx_load:
            state = RESUME
        elif resume_valid:
            state = RESUME if self.state in (LOCKED, RESUME) else SEARCH
        elif peak is not None:
            state, lost = self._judge(peak)

        if state == LOCKED and self.state != LOCKED:
            self.miss_count = 0
        if state != LOCKED:
            self.settling = False
        self.context_loaded = state == IDLE and not context_drop and (self.context_loaded or ctx_load)
        self.state = state
        return lost

    def _judge(self, peak):
        if self.state == SEARCH:
            if peak.hi:
                self.verify_count = 1
                return VERIFY, False
            return SEARCH, False

        if self.state == VERIFY:
            if not peak.hi:
                return SEARCH, False
            if not peak.agree:
                self.verify_count = 1
            elif self.verify_count == 3:
                return LOCKED, False
            else:
                self.verify_count += 1
            return VERIFY, False

        if self.state == LOCKED:
            if self.settling and peak.lo and peak.near:
                self.miss_count = 0
                self.settling = False
                return LOCKED, False
            if not self.settling and peak.lo and peak.agree:
                self.miss_count = 0
                return LOCKED, False
            if self.miss_count == 2:
                return SEARCH, True
            self.miss_count += 1
            return LOCKED, False

        if peak.hi and peak.near:
            self.settling = True
            return LOCKED, False
        return SEARCH, False


class LossFinder:
    """The register block's view of a loss: one cycle after the decision, from locked, the
    lock state and the context drop of the cycle before."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.locked_before = False
        self.drop_before = False

    def cycle(self, state, context_drop):
        """One core cycle with the detector's registered state; returns whether a loss is found."""
        locked = state == LOCKED
        found = self.locked_before and not locked and state & 1 == 1 and not self.drop_before
        self.locked_before = locked
        self.drop_before = context_drop
        return found


class CoreReports:
    """Core side of the snapshot: pulses collected between two snapshots."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.overflow_seen = False
        self.lost_seen = False

    def cycle(self, overflow=False, lost=False, take=False):
        """One core cycle; with take, returns the (overflow, lost) report of the snapshot."""
        if take:
            report = (self.overflow_seen or overflow, self.lost_seen or lost)
            self.reset()
            return report
        self.overflow_seen = self.overflow_seen or overflow
        self.lost_seen = self.lost_seen or lost
        return None


class StickyStatus:
    """Reg side of STATUS[6] and STATUS[7]."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.overflow = False
        self.lost = False

    def cycle(self, report=None, write=None):
        """One clk_reg cycle: report is the (overflow, lost) pair of a snapshot that arrives in it,
        write the data of a STATUS write taken in it."""
        overflow, lost = report if report is not None else (False, False)
        if overflow:
            self.overflow = True
        elif write is not None and write >> OVERFLOW_BIT & 1:
            self.overflow = False
        if lost:
            self.lost = True
        elif write is not None and write >> LOST_BIT & 1:
            self.lost = False

    def read(self):
        return self.overflow << OVERFLOW_BIT | self.lost << LOST_BIT
