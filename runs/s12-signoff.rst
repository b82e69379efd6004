S12 and S13: the release runs of release 1.2
============================================

S12 is a clean checkout of commit 4cd8000 beside the locked limits, with ``build/`` linked to an
empty folder, that ran ``make signoff SIGNOFF_FLAGS=--record`` once. It rebuilt every stage from
committed files (layout L21, with the same DEF, byte for byte, as the working copy), wrote the
hand-off views, ran the whole sign-off and then the project's own checks and the hand-off check.
S13 applied the release bars to S12's build from commit f720b39 of the same checkout, which holds
S12's figures and differs from 4cd8000 only in documents, run records and the project's own tests.
The hand-off equivalence then ran again on S12's netlist from commit 9760cd4, which folds the clock
tree's gate copies back into their gates for it.

S12
---

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        18 of 18 items passed, 626 s
            note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        6 of 6 items passed, 864 s
    PASS  slack        45 of 45 items passed, 1003 s
    PASS  gatesim      24 of 24 items passed, 1409 s
    PASS  clocks       28 of 28 items passed, 1501 s
    PASS  mutants      2 of 2 items passed, 2045 s
            note: survivor 2 (all): rtl/sce_sequencer.sv:766: u_sequencer.state_invalidate is never reset
            note: survivor 23 (all): rtl/sce_gi_corr.sv:874: u_gi_corr.cordic_z[6] inverted in 'cfo_frac <= cordic_z;' ...
            note: survivor 94 (control): rtl/sce_cpilot.sv:350: u_cpilot.sum_valid stuck at 0 in 'sum_valid & (car_first | cp_window[s])' ...
            note: survivor 103 (control): rtl/sce_gi_corr.sv:682: u_gi_corr.valid_9 stuck at 1 as the condition of 'end else if (valid_9) begin' ...
            note: survivor 106 (control): rtl/sce_cpilot.sv:618: 'cp_valid && cp_last' inverted as the condition of 'if (cp_valid && cp_last) begin' ...
    PASS  drc          3 of 3 items passed, 2150 s
    SIGNOFF PASS baradero_sce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench's time was taken while the restart set and the calibration bench ran beside it; run
ci_l21 of the same RTL, with less beside it, took 43 s. Survivors 23 and 94 are killed by the unit
benches of record M4, 2 and 103 are proved harmless there and 106 is excluded by the FFT interface
rule (record M3).

.. list-table::
   :header-rows: 1

   * - Figure
     - S12 (L21, release 1.2)
     - S10 (L20, release 1.1)
   * - Setup at ss, func / shift
     - +0.868 / +1.333 ns
     - +1.033 / +2.309 ns
   * - Hold at ff
     - +0.132 ns
     - +0.147 ns
   * - Tightest removal (ff)
     - +0.322 ns
     - +0.279 ns
   * - ``clk_core`` latest / skew at ss (clock check)
     - 3.274 / 0.321 ns
     - 3.115 / 0.216 ns
   * - Clock slew at the sinks, tt
     - 135 ps
     - 135 ps
   * - Cells / cell area
     - 47,089 / 653,277 um2
     - 46,573 / 637,465 um2
   * - Static IR drop, worst rail
     - 0.70% (12.7 mV)
     - 1.18% (21.2 mV)
   * - Power (workload, tt)
     - 54.8 mW (14.8 mW without the SRAM allowance)
     - 97.1 mW (57.1 mW)
   * - Coverage, lines / branches
     - 99.2% / 92.1%
     - 99.2% / 97.7%
   * - Mutants, all / control
     - 93.3% / 85%
     - 96.7% / 85%

The branch coverage fell with the register gates, whose blocks were split by group, so that some
load conditions now stand in more than one branch; it stays above the bar.

The project's own checks on S12's build: floorplan 34 passed (utilization 46.8%), clocks 4 passed
at each corner (``clk_core`` 3.274 / 0.321 ns at ss, 1.165 / 0.144 ns at ff), scan 8 chains
shifted intact, unknown outputs 1 passed. The hand-off check, with the top now read in
both modes at each corner, gave 165 passed and 1 failed: every pin, SDC and top line passed (each
port's slack at the top at most 3.2 ps above the flat timing's, ``reg_wdata[20]``, and at most 31 ps
below it, ``fft_car_valid``), but the equivalence of the hand-off netlist with the RTL ended
without an answer after its 2,400 s budget. The checker found no partner in the RTL for the copies
of the register gates that the clock tree stage makes (``u_icg_copy1`` and 54 more), so ``make
signoff`` stopped there with exit 2.

The worst path of each path group, and the worst paths into the clock gates' enables, are in
``runs/s12-worst-paths.txt``. The worst setup path into a gate's enable runs from the
``fft_car_valid`` port to the pilot unit's carrier gate with +4.060 ns at ss: it is limited by the
port's 5.3 ns input budget and by the buffers that carry the north pin's net to the gate, against a
gate clock edge that comes about a stage ahead of its registers'. The worst hold path into an
enable, +0.420 ns at ff, runs from the time filter's ``stage_valid[1]`` straight to a copy of its
sine gate.

S13
---

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        18 of 18 items passed, 553 s
            note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        45 of 45 items passed, 740 s
    PASS  clocks       28 of 28 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baradero_sce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals S12's. The bench's time was again taken beside another run (the hand-off
equivalence).

Hand-off equivalence
--------------------

``make equiv-handoff`` on S12's hand-off netlist from commit 9760cd4 folded the 55 copies of the
register gates into their gates, after checking that each copy's enable and test enable come from
its gate's own nets through buffers and inverter pairs, and then gave::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0

It took about 2,300 s of its 3,600 s budget. With the copies in place the same check had ended
without an answer after 2,400 s in S12, and again with the checker's option for cloned gates.
With the pins, SDC and top lines of S12, the hand-off check of release 1.2 has passed every item.
