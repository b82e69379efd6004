Release 1.3.1 against release 1.3, written by make eco-patch-1.3.1 (scripts/release_131.mk)
as the difference of commits 48f8138e02e237d0c9edd08a86283e5f8f5646ce and dd0ee8b3a628265840f450a57c82c0e2d7697b06
over rtl tb model doc/spec.rst runs/signoff.csv.

diff --git a/doc/spec.rst b/doc/spec.rst
index 31b8fbe..1282871 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -130,7 +130,10 @@ estimate, so ``INTERP_TAPS`` is 2, the count that comes nearest (47,350 cells in
 The lock detector follows the dual-threshold scheme of *Design exploration and verification
 platform, based on high-level modeling and FPGA prototyping, for fast and flexible digital
 communication in physics experiments* (section 3.1), with a lock count of four agreeing peaks and a
-loss count of three misses, and one agreeing peak after a resume.
+loss count of three misses, and one agreeing peak after a resume. A loss of lock by the miss count
+sets the sticky bit STATUS[7], which the host clears by writing it with 1, so a host that polls
+STATUS a few times a second sees a loss that recovers between two reads (*Baradero-SCE interface*,
+Lost-lock flag).
 
 The sample path brings an elastic-buffer read to the FFT port in a fixed 10 core cycles, two inside
 the specification's limit of 12. The FFT places its window at an offset from the marker
diff --git a/model/status_flags.py b/model/status_flags.py
new file mode 100644
index 0000000..6fb2b3c
--- /dev/null
+++ b/model/status_flags.py
@@ -0,0 +1,168 @@
+from dataclasses import dataclass
+
+
+# lock states (Timing recovery, States)
+IDLE = 0
+SEARCH = 1
+VERIFY = 2
+LOCKED = 3
+RESUME = 4
+
+# sticky STATUS bits (Baradero-SCE interface, Register map)
+OVERFLOW_BIT = 6
+LOST_BIT = 7
+
+
+@dataclass(frozen=True)
+class Peak:
+    hi: bool = False
+    lo: bool = False
+    agree: bool = False
+    near: bool = False
+
+
+class LockStates:
+    """State and counters of the lock detector, one decision per call, with the loss pulse.
+
+    Only the parts that decide the state are kept: the grid, shifts and window moves do not
+    change whether a step is a loss.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.state = IDLE
+        self.verify_count = 0
+        self.miss_count = 0
+        self.settling = False
+        self.context_loaded = False
+
+    def step(self, run=True, context_drop=False, ctx_load=False, resume_valid=False, peak=None):
+        state = self.state
+        lost = False
+
+        if not run:
+            state = IDLE
+        elif self.state == IDLE:
+            state = RESUME if (self.context_loaded or ctx_load) and not context_drop else SEARCH
+        elif context_drop:
+            state = SEARCH
+        elif ctx_load:
+            state = RESUME
+        elif resume_valid:
+            state = RESUME if self.state in (LOCKED, RESUME) else SEARCH
+        elif peak is not None:
+            state, lost = self._judge(peak)
+
+        if state == LOCKED and self.state != LOCKED:
+            self.miss_count = 0
+        if state != LOCKED:
+            self.settling = False
+        self.context_loaded = state == IDLE and not context_drop and (self.context_loaded or ctx_load)
+        self.state = state
+        return lost
+
+    def _judge(self, peak):
+        if self.state == SEARCH:
+            if peak.hi:
+                self.verify_count = 1
+                return VERIFY, False
+            return SEARCH, False
+
+        if self.state == VERIFY:
+            if not peak.hi:
+                return SEARCH, False
+            if not peak.agree:
+                self.verify_count = 1
+            elif self.verify_count == 3:
+                return LOCKED, False
+            else:
+                self.verify_count += 1
+            return VERIFY, False
+
+        if self.state == LOCKED:
+            if self.settling and peak.lo and peak.near:
+                self.miss_count = 0
+                self.settling = False
+                return LOCKED, False
+            if not self.settling and peak.lo and peak.agree:
+                self.miss_count = 0
+                return LOCKED, False
+            if self.miss_count == 2:
+                return SEARCH, True
+            self.miss_count += 1
+            return LOCKED, False
+
+        if peak.hi and peak.near:
+            self.settling = True
+            return LOCKED, False
+        return SEARCH, False
+
+
+class LossFinder:
+    """The register block's view of a loss: one cycle after the decision, from locked, the
+    lock state and the context drop of the cycle before."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.locked_before = False
+        self.drop_before = False
+
+    def cycle(self, state, context_drop):
+        """One core cycle with the detector's registered state; returns whether a loss is found."""
+        locked = state == LOCKED
+        found = self.locked_before and not locked and state & 1 == 1 and not self.drop_before
+        self.locked_before = locked
+        self.drop_before = context_drop
+        return found
+
+
+class CoreReports:
+    """Core side of the snapshot: pulses collected between two snapshots."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.overflow_seen = False
+        self.lost_seen = False
+
+    def cycle(self, overflow=False, lost=False, take=False):
+        """One core cycle; with take, returns the (overflow, lost) report of the snapshot."""
+        if take:
+            report = (self.overflow_seen or overflow, self.lost_seen or lost)
+            self.reset()
+            return report
+        self.overflow_seen = self.overflow_seen or overflow
+        self.lost_seen = self.lost_seen or lost
+        return None
+
+
+class StickyStatus:
+    """Reg side of STATUS[6] and STATUS[7]."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.overflow = False
+        self.lost = False
+
+    def cycle(self, report=None, write=None):
+        """One clk_reg cycle: report is the (overflow, lost) pair of a snapshot that arrives in it,
+        write the data of a STATUS write taken in it."""
+        overflow, lost = report if report is not None else (False, False)
+        if overflow:
+            self.overflow = True
+        elif write is not None and write >> OVERFLOW_BIT & 1:
+            self.overflow = False
+        if lost:
+            self.lost = True
+        elif write is not None and write >> LOST_BIT & 1:
+            self.lost = False
+
+    def read(self):
+        return self.overflow << OVERFLOW_BIT | self.lost << LOST_BIT
diff --git a/model/test_status_flags.py b/model/test_status_flags.py
new file mode 100644
index 0000000..18da50a
--- /dev/null
+++ b/model/test_status_flags.py
@@ -0,0 +1,210 @@
+import pytest
+
+import random
+
+from .status_flags import (IDLE, LOCKED, LOST_BIT, OVERFLOW_BIT, RESUME, SEARCH, VERIFY, CoreReports,
+                           LockStates, LossFinder, Peak, StickyStatus)
+
+HIT = Peak(hi=True, lo=True, agree=True, near=True)
+MISS = Peak(hi=True, lo=False, agree=True, near=True)
+FAR = Peak(hi=True, lo=True, agree=False, near=False)
+WEAK = Peak()
+
+LOST = 1 << LOST_BIT
+OVERFLOW = 1 << OVERFLOW_BIT
+
+
+def locked_detector():
+    detector = LockStates()
+    detector.step()
+    for _ in range(4):
+        assert not detector.step(peak=HIT)
+    assert detector.state == LOCKED
+    return detector
+
+
+# lock detector
+
+def test_third_miss_is_the_loss():
+    detector = locked_detector()
+    assert not detector.step(peak=MISS)
+    assert not detector.step(peak=MISS)
+    assert detector.state == LOCKED
+    assert detector.step(peak=MISS)
+    assert detector.state == SEARCH
+
+
+def test_hit_restarts_the_miss_count():
+    detector = locked_detector()
+    for peak in (MISS, MISS, HIT, MISS, MISS):
+        assert not detector.step(peak=peak)
+    assert detector.state == LOCKED
+    assert detector.step(peak=FAR)
+
+
+@pytest.mark.parametrize("event, state", [
+    (dict(run=False), IDLE),
+    (dict(context_drop=True), SEARCH),
+    (dict(ctx_load=True), RESUME),
+    (dict(resume_valid=True), RESUME),
+])
+def test_other_exits_from_locked_are_not_losses(event, state):
+    detector = locked_detector()
+    detector.step(peak=MISS)
+    detector.step(peak=MISS)
+    assert not detector.step(peak=MISS, **event)
+    assert detector.state == state
+
+
+def test_core_reset_is_not_a_loss():
+    detector = locked_detector()
+    detector.step(peak=MISS)
+    detector.step(peak=MISS)
+    detector.reset()
+    assert detector.state == IDLE
+    assert not detector.step(peak=MISS)
+
+
+def test_failed_resume_and_verify_are_not_losses():
+    detector = locked_detector()
+    detector.step(resume_valid=True)
+    assert detector.state == RESUME
+    assert not detector.step(peak=WEAK)
+    assert detector.state == SEARCH
+    assert not detector.step(peak=HIT)
+    assert detector.state == VERIFY
+    assert not detector.step(peak=WEAK)
+    assert detector.state == SEARCH
+
+
+def test_settling_after_resume_counts_misses():
+    detector = locked_detector()
+    detector.step(resume_valid=True)
+    assert not detector.step(peak=HIT)
+    assert detector.state == LOCKED and detector.settling
+    assert not detector.step(peak=FAR)
+    assert not detector.step(peak=FAR)
+    assert detector.step(peak=FAR)
+
+
+def test_miss_count_starts_again_after_a_wake_up():
+    detector = locked_detector()
+    detector.step(peak=MISS)
+    detector.step(peak=MISS)
+    detector.step(resume_valid=True)
+    detector.step(peak=HIT)
+    assert not detector.step(peak=MISS)
+    assert not detector.step(peak=MISS)
+    assert detector.step(peak=MISS)
+
+
+# core side
+
+def test_loss_between_snapshots_is_reported_once():
+    core = CoreReports()
+    assert core.cycle(lost=True) is None
+    assert core.cycle() is None
+    assert core.cycle(take=True) == (False, True)
+    assert core.cycle(take=True) == (False, False)
+
+
+def test_loss_in_the_take_cycle_goes_into_that_snapshot():
+    core = CoreReports()
+    assert core.cycle(lost=True, take=True) == (False, True)
+    assert core.cycle(take=True) == (False, False)
+
+
+def test_core_reset_drops_an_unreported_loss():
+    core = CoreReports()
+    core.cycle(lost=True, overflow=True)
+    core.reset()
+    assert core.cycle(take=True) == (False, False)
+
+
+# reg side
+
+def test_set_and_clear():
+    status = StickyStatus()
+    assert status.read() == 0
+    status.cycle(report=(False, True))
+    assert status.read() == LOST
+    status.cycle()
+    status.cycle(write=0xFFFF_FF7F)
+    assert status.read() == LOST
+    status.cycle(write=LOST)
+    assert status.read() == 0
+
+
+def test_set_wins_over_a_clearing_write():
+    status = StickyStatus()
+    status.cycle(report=(True, True), write=LOST | OVERFLOW)
+    assert status.read() == LOST | OVERFLOW
+    status.cycle(report=(False, True), write=LOST | OVERFLOW)
+    assert status.read() == LOST
+
+
+def test_bits_clear_alone():
+    status = StickyStatus()
+    status.cycle(report=(True, True))
+    status.cycle(write=OVERFLOW)
+    assert status.read() == LOST
+    status.cycle(report=(True, False), write=LOST)
+    assert status.read() == OVERFLOW
+
+
+def test_register_reset_clears_both():
+    status = StickyStatus()
+    status.cycle(report=(True, True))
+    status.reset()
+    assert status.read() == 0
+
+
+# whole path
+
+def test_loss_that_recovers_between_two_polls_is_seen():
+    detector = locked_detector()
+    core = CoreReports()
+    status = StickyStatus()
+    peaks = [MISS, MISS, MISS, HIT, HIT, HIT, HIT]
+    for cycle, peak in enumerate(peaks):
+        lost = detector.step(peak=peak)
+        report = core.cycle(lost=lost, take=cycle % 3 == 2)
+        if report is not None:
+            status.cycle(report=report)
+    assert detector.state == LOCKED
+    status.cycle(report=core.cycle(take=True))
+    assert status.read() == LOST
+
+
+
+# the register block's finder against the detector's decision
+def random_steps(seed, count):
+    chooser = random.Random(seed)
+    peaks = [HIT, HIT, MISS, FAR, WEAK, None, None, None]
+    for _ in range(count):
+        yield dict(run=chooser.random() > 0.01, context_drop=chooser.random() < 0.01,
+                   ctx_load=chooser.random() < 0.005, resume_valid=chooser.random() < 0.005,
+                   peak=chooser.choice(peaks))
+
+
+@pytest.mark.parametrize("seed", range(8))
+def test_finder_sees_each_decided_loss_one_cycle_later(seed):
+    detector = LockStates()
+    finder = LossFinder()
+    decided = False
+    losses = 0
+    for step in random_steps(seed, 20000):
+        assert finder.cycle(detector.state, step["context_drop"]) == decided
+        decided = detector.step(**step)
+        losses += decided
+    assert losses > 10
+
+
+def test_finder_ignores_a_context_drop_from_locked():
+    detector = locked_detector()
+    finder = LossFinder()
+    finder.cycle(detector.state, True)
+    assert not detector.step(context_drop=True)
+    assert detector.state == SEARCH
+    assert finder.locked_before and detector.state & 1
+    assert not finder.cycle(detector.state, False)
diff --git a/rtl/baradero_sce.sv b/rtl/baradero_sce.sv
index 582b372..21b4593 100644
--- a/rtl/baradero_sce.sv
+++ b/rtl/baradero_sce.sv
@@ -577,6 +577,7 @@ module baradero_sce #(
     .st_context_valid (context_valid),
     .st_cal_samples   (cal_samples),
     .st_overflow      (fifo_overflow),
+    .st_drop          (context_drop),
     .st_sleeping      (sleeping)
   );
 
diff --git a/rtl/sce_regs.sv b/rtl/sce_regs.sv
index de0402f..fe7b49d 100644
--- a/rtl/sce_regs.sv
+++ b/rtl/sce_regs.sv
@@ -40,6 +40,7 @@ module sce_regs (
   input  logic        st_context_valid,
   input  logic [23:0] st_cal_samples,
   input  logic        st_overflow,
+  input  logic        st_drop,
   input  logic        st_sleeping
 );
 
@@ -111,6 +112,7 @@ module sce_regs (
   logic        status_context_valid;
   logic        status_sleeping;
   logic        status_overflow;
+  logic        status_lost;
   logic [1:0]  status_doppler;
   logic [1:0]  status_sp_phase;
   logic [7:0]  status_int_offset;
@@ -153,7 +155,7 @@ module sce_regs (
   logic        transfer_ack;
   logic        reload_request;
   logic        snapshot_toggle;
-  logic [95:0] snapshot_hold;
+  logic [96:0] snapshot_hold;
 
   // register port
   assign take  = reg_req & ~reg_ack;
@@ -173,7 +175,7 @@ module sce_regs (
       ADDR_SLEEP_LENGTH:   read_value = {8'd0, sleep_length_q};
       ADDR_WAKE_LEAD:      read_value = {16'd0, wake_lead_q};
       ADDR_STATUS:         read_value = {8'd0, status_int_offset, 4'd0, status_sp_phase, status_doppler,
-                                         1'b0, status_overflow, status_sleeping, status_context_valid,
+                                         status_lost, status_overflow, status_sleeping, status_context_valid,
                                          status_lock_state, status_locked};
       ADDR_TIMING:         read_value = {19'd0, status_timing};
       ADDR_CFO:            read_value = {8'd0, status_cfo};
@@ -427,6 +429,19 @@ module sce_regs (
     end
   end
 
+  // lost lock, sticky like the overflow: a snapshot that reports a loss
+  // sets it, a write of STATUS with bit 7 set clears it, and a report in
+  // the cycle of that write wins
+  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
+    if (!rst_reg_n) begin
+      status_lost <= 1'b0;
+    end else if (snapshot_new && snapshot_hold[96]) begin
+      status_lost <= 1'b1;
+    end else if (write && (reg_addr == ADDR_STATUS) && reg_wdata[7]) begin
+      status_lost <= 1'b0;
+    end
+  end
+
   // core domain
 
   logic        transfer_sync;
@@ -437,6 +452,10 @@ module sce_regs (
   logic        snapshot_ack_sync;
   logic        snapshot_take;
   logic        overflow_seen;
+  logic        locked_before;
+  logic        drop_before;
+  logic        lost_now;
+  logic        lost_seen;
 
   sce_sync u_transfer_sync (
     .clk   (clk),
@@ -562,21 +581,41 @@ module sce_regs (
     end
   end
 
+  // Loss of lock by the miss rule: the detector went from LOCKED to SEARCH
+  // without a context drop, the only other way between those states. It is
+  // taken one cycle late from the lock state that the snapshot reads anyway,
+  // so that the detector itself is left as it was. Out of LOCKED the state
+  // is SEARCH, RESUME or IDLE, of which only SEARCH has bit 0 set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      locked_before <= 1'b0;
+      drop_before   <= 1'b0;
+    end else begin
+      locked_before <= st_locked;
+      drop_before   <= st_drop;
+    end
+  end
+
+  assign lost_now = locked_before & ~st_locked & st_lock_state[0] & ~drop_before;
+
   // status snapshot
   assign snapshot_take = ~(snapshot_ack_sync ^ snapshot_toggle);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       snapshot_toggle <= 1'b0;
-      snapshot_hold   <= 96'd0;
+      snapshot_hold   <= 97'd0;
       overflow_seen   <= 1'b0;
+      lost_seen       <= 1'b0;
     end else if (snapshot_take) begin
       snapshot_toggle <= ~snapshot_toggle;
-      snapshot_hold   <= {st_cal_samples, st_symbols, st_cfo, st_timing, st_int_offset, st_sp_phase, st_doppler,
+      snapshot_hold   <= {lost_seen | lost_now, st_cal_samples, st_symbols, st_cfo, st_timing, st_int_offset, st_sp_phase, st_doppler,
                           overflow_seen | st_overflow, st_sleeping, st_context_valid, st_lock_state, st_locked};
       overflow_seen   <= 1'b0;
+      lost_seen       <= 1'b0;
     end else begin
       overflow_seen <= overflow_seen | st_overflow;
+      lost_seen     <= lost_seen | lost_now;
     end
   end
 
diff --git a/runs/signoff.csv b/runs/signoff.csv
index 9a3eb42..c5cea7e 100644
--- a/runs/signoff.csv
+++ b/runs/signoff.csv
@@ -2,16 +2,16 @@ name,figure,value
 baradero_sce,bench_cycles_per_carrier,4
 baradero_sce,bench_cycles_per_sample,4
 baradero_sce,bench_sample_latency_cycles,10
-baradero_sce,cell_area_um2,653277
+baradero_sce,cell_area_um2,672082
 baradero_sce,core_area_um2,6.12822e+06
 baradero_sce,die_area_um2,6.26201e+06
-baradero_sce,excepted_endpoints,16656
+baradero_sce,excepted_endpoints,16670
 baradero_sce,exceptions,38
-baradero_sce,hold_slack_ns,0.131858
+baradero_sce,hold_slack_ns,0.150116
 baradero_sce,max_delays_ns,90.677
 baradero_sce,period_ns,13.333
-baradero_sce,power_mw,54.8065
-baradero_sce,setup_slack_ns,0.868206
-baradero_sce,synth_cells,47798
-baradero_sce,timed_endpoints,46432
-baradero_sce,wire_length_um,2.65188e+06
+baradero_sce,power_mw,54.9134
+baradero_sce,setup_slack_ns,0.989195
+baradero_sce,synth_cells,47449
+baradero_sce,timed_endpoints,46443
+baradero_sce,wire_length_um,2.70963e+06
diff --git a/tb/baradero_sce_tb.sv b/tb/baradero_sce_tb.sv
index 83f47a0..29c18fb 100644
--- a/tb/baradero_sce_tb.sv
+++ b/tb/baradero_sce_tb.sv
@@ -1434,6 +1434,7 @@ module baradero_sce_tb;
     real symbols;
 
     u_adc.noise_amplitude = 900;
+    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the acquisition and the block move");
     reg_write(REG_THRESHOLD, 32'h0000_C040);
     reg_write(REG_CONTROL, {28'd0, 2'(case_guard), case_mode, 1'b1});
     poll_state(STATE_SEARCH, 20.0 * reg_period, reached, rise);
@@ -1441,12 +1442,14 @@ module baradero_sce_tb;
       fail("lower threshold: no search after a new THRESHOLD and CONTROL");
       return;
     end
+    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the stop from locked ahead of a new THRESHOLD");
     clear_states();
     poll_state(STATE_LOCKED, 12.0 * case_symbol * SAMPLE_NS, reached, rise);
     if (!reached) begin
       fail("lower threshold: no lock at 0 dB SNR with an upper threshold of 0.25");
       return;
     end
+    lost_lock_in_reg_reset(rise);
     fall = 0;
     state = STATE_LOCKED;
     while (state == STATE_LOCKED && $realtime - rise < 5.0 * case_symbol * SAMPLE_NS) begin
@@ -1464,6 +1467,90 @@ module baradero_sce_tb;
     if (symbols < 2.75 || symbols > 3.25) fail($sformatf("lower threshold: lock fell %0.3f symbols after it rose, not at the third missed peak", symbols));
   endtask
 
+  // The third missed peak falls inside a clk_reg reset from 2.7 to 3.15 symbols after the lock. The
+  // core side takes one snapshot as the reset begins and holds it, and keeps the loss until the next.
+  // After the release the held word arrives in the third cycle out of reset and the loss in the sixth,
+  // because three core cycles are shorter than one clk_reg cycle. Back-to-back accesses from the second
+  // cycle on place a STATUS write with bit 7 = 1 in exactly that sixth cycle.
+  task automatic lost_lock_in_reg_reset(input realtime rise);
+    int state;
+    int j;
+    logic [31:0] status;
+    logic [31:0] first_read;
+    logic [31:0] held;
+    logic [31:0] after;
+
+    state = STATE_LOCKED;
+    while (state == STATE_LOCKED && $realtime - rise < 2.7 * case_symbol * SAMPLE_NS) begin
+      read_state(state, status);
+      if (status[7] !== 1'b0) begin
+        fail($sformatf("lost lock: STATUS %08h while locked, before the third missed peak", status));
+        return;
+      end
+    end
+    if (state != STATE_LOCKED) return;
+
+    @(posedge clk_reg);
+    #(0.3 * reg_period);
+    rst_reg_n = 1'b0;
+    #(rise + 3.15 * case_symbol * SAMPLE_NS - $realtime);
+    @(posedge clk_reg);
+    #(0.3 * reg_period);
+    rst_reg_n = 1'b1;
+    repeat (2) @(posedge clk_reg);
+    #(1.0);
+
+    // accesses taken in cycles 2, 4, 6 and 8 out of reset
+    reg_read(REG_STATUS, first_read);
+    reg_read(REG_STATUS, held);
+    reg_write(REG_STATUS, 32'h0000_0080);
+    reg_read(REG_STATUS, after);
+    if (first_read !== 32'h0) fail($sformatf("lost lock: STATUS %08h in the second cycle after the clk_reg reset, before any snapshot", first_read));
+    if (held[3:1] != 3'(STATE_LOCKED) || held[7] !== 1'b0) begin
+      fail($sformatf("lost lock: STATUS %08h from the word held across the clk_reg reset, expected locked and no loss", held));
+    end
+    if (after[3:1] != 3'(STATE_SEARCH)) begin
+      fail($sformatf("lost lock: STATUS %08h in the eighth cycle after the clk_reg reset, so the loss did not fall inside it", after));
+    end else if (after[7] !== 1'b1) begin
+      fail($sformatf("lost lock: STATUS %08h, so a loss reported in the cycle of a write with bit 7 = 1 was cleared", after));
+    end
+    if (after[7] !== 1'b1) return;
+
+    // clear only by a write with bit 7 = 1
+    reg_read(REG_STATUS, status);
+    if (status[7] !== 1'b1) fail($sformatf("lost lock: STATUS %08h, cleared by a read", status));
+    reg_write(REG_STATUS, 32'hFFFF_FF7F);
+    reg_read(REG_STATUS, status);
+    if (status[7] !== 1'b1) fail($sformatf("lost lock: STATUS %08h, cleared by a write with bit 7 = 0", status));
+    reg_write(REG_STATUS, 32'h0000_0080);
+    for (j = 0; j < 4; j++) begin
+      reg_read(REG_STATUS, status);
+      if (status[7] !== 1'b0) fail($sformatf("lost lock: STATUS %08h after a write with bit 7 = 1", status));
+    end
+    note($sformatf("lost lock: held word %08h, report with the clearing write %08h", held, after));
+
+    // A second clk_reg reset checks the cycles that the first relied on. With reads in the odd cycles
+    // the held word comes after cycle 2 and the next snapshot by cycle 6. The even reads above put the
+    // held word by cycle 3, and two snapshots are at least three cycles apart, so they are cycles 3 and 6.
+    @(posedge clk_reg);
+    #(0.3 * reg_period);
+    rst_reg_n = 1'b0;
+    #(6.0 * reg_period);
+    @(posedge clk_reg);
+    #(0.3 * reg_period);
+    rst_reg_n = 1'b1;
+    @(posedge clk_reg);
+    #(1.0);
+    reg_read(REG_STATUS, first_read);
+    reg_read(REG_STATUS, status);
+    reg_read(REG_TIMING, held);
+    reg_read(REG_TIMING, after);
+    if (first_read !== 32'h0 || status !== 32'h0) begin
+      fail($sformatf("snapshot cycles: STATUS %08h and %08h in cycles 1 and 3 after a clk_reg reset, before any snapshot", first_read, status));
+    end
+    if (held === after) fail($sformatf("snapshot cycles: TIMING %08h in cycles 5 and 7 after a clk_reg reset, so no snapshot by cycle 6", held));
+  endtask
+
   // Traffic comes from a carrier case, whose symbols give no integer offset and so leave the
   // rotator alone.
   bit traffic_on;
@@ -1755,6 +1842,7 @@ module baradero_sce_tb;
       return;
     end
     if (!seen_states[STATE_RESUME]) fail("the 2K burst after the sleep did not start in resume");
+    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the 2K sleep and wake-up");
 
     // adc reset, then a sleep command
     carriers = u_fft.carriers_sent;
@@ -1773,6 +1861,7 @@ module baradero_sce_tb;
     for (n = 0; n < 40; n++) read_state(state, status);
     if (seen_states[STATE_RESUME]) fail("resume after a burst whose context the adc reset dropped");
     if (!seen_states[STATE_SEARCH] && !seen_states[STATE_VERIFY]) fail("no new acquisition after the adc reset");
+    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the adc reset dropped the context in lock");
     u_fft.allow_incomplete = 1'b0;
 
     // 4K entry
@@ -1810,6 +1899,7 @@ module baradero_sce_tb;
                    (at - u_smp.log_time[first]) / SAMPLE_NS, bound));
     if (!seen_states[STATE_RESUME]) fail("the 4K burst after the sleep did not start in resume");
     if (seen_states[STATE_SEARCH] || seen_states[STATE_VERIFY]) fail("the 4K burst after the sleep fell back to acquisition");
+    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the 4K sleep and wake-up");
     if (at - u_smp.log_time[first] > bound * SAMPLE_NS) begin
       fail($sformatf("4K wake-up: lock %0.0f samples after burst start, bound %0d", (at - u_smp.log_time[first]) / SAMPLE_NS, bound));
     end
@@ -2099,7 +2189,7 @@ module baradero_sce_tb;
     reg_write(REG_SYMBOLS, 32'hFFFF_FFFF);
     reg_check(REG_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOLS after a write");
     reg_write(REG_STATUS, 32'hFFFF_FFBF);
-    reg_check(REG_STATUS, 32'h0, 32'h0000_007F, "STATUS after a write");
+    reg_check(REG_STATUS, 32'h0, 32'h0000_00FF, "STATUS after a write");
     addresses[0] = 8'h0A;
     addresses[1] = 8'h0B;
     addresses[2] = 8'h0C;
@@ -2169,6 +2259,7 @@ module baradero_sce_tb;
     clear_states();
     for (j = 0; j < 4; j++) read_state(state, status);
     if (seen_states != (1 << STATE_LOCKED)) fail($sformatf("STATUS %08h after the clk_reg reset, lock held before", status));
+    if (status[7] !== 1'b0) fail($sformatf("STATUS %08h shows a loss of lock after the clk_reg reset, lock held", status));
     #(1.2 * case_symbol * SAMPLE_NS);
     for (j = 0; j < 4; j++) read_state(state, status);
     if (seen_states != (1 << STATE_LOCKED)) fail("lock state changed after the clk_reg reset");
@@ -2231,6 +2322,7 @@ module baradero_sce_tb;
     if (!awake) return;
     for (j = 0; j < 6; j++) read_state(state, status);
     if (state != STATE_IDLE) fail($sformatf("run = 0 written while the clock was stopped has not reached the core (STATUS %08h)", status));
+    if (status[7] !== 1'b0) fail($sformatf("STATUS %08h shows a loss of lock after run = 0 from the resume", status));
   endtask
 
   // window moves
