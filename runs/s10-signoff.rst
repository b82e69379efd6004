S9 to S11: the release runs of release 1.1
==========================================

Each of S9 and S10 is a clean checkout, with ``build/`` linked to an empty folder, that ran ``make
signoff SIGNOFF_FLAGS=--record`` once. It rebuilt every stage from committed files, wrote the
hand-off views, ran the whole sign-off and then the project's own checks and the hand-off check. S9
checked out 71fa33c, the first commit with the buffers at the far input pins (layout L20). S10
checked out c7402f7, which adds the ``sleep`` run's check for mutant 96 (record M3) and leaves the
RTL and the layout scripts as they were. Both built L20 with the same DEF, byte for byte, as the
working copy had. S11 applied the release bars to S10's build from a checkout beside the locked
limits.

S10
---

::

    PASS  bench        18 of 18 items passed, 356 s
    PASS  slack        45 of 45 items passed, 733 s
    PASS  clocks       28 of 28 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 1638 s
            note: survivor 3 (all): rtl/sce_sequencer.sv:648: u_sequencer.state_invalidate is never reset
            note: survivor 103 (control): rtl/sce_gi_corr.sv:625: u_gi_corr.peak_hi inverted in 'countdown_active <= 1'b0;', in the logic of u_gi_corr.peak_hi
            note: survivor 106 (control): rtl/sce_cpilot.sv:467: 'cp_valid && cp_last' inverted as the condition of 'if (cp_valid && cp_last) begin', in the logic of u_cpilot.eval_parity
            note: survivor 111 (control): rtl/sce_lock.sv:324: u_lock.win_start_next is never reset
    PASS  drc          3 of 3 items passed, 1816 s
    SIGNOFF PASS baradero_sce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S10 (L20)
     - S9 (L20)
     - S6 (L19)
   * - Setup at ss, func / shift
     - +1.033 / +2.309 ns
     - +1.033 / +2.309 ns
     - +1.033 / +2.309 ns
   * - Hold at ff
     - +0.147 ns
     - +0.147 ns
     - +0.147 ns
   * - Cell area
     - 637,465 um2
     - 637,465 um2
     - 637,247 um2
   * - Static IR drop, worst rail
     - 1.18% (21.2 mV)
     - 1.18% (21.2 mV)
     - 1.18% (21.2 mV)
   * - Power
     - 97.1 mW
     - 97.1 mW
     - 97.1 mW
   * - Coverage, lines / branches
     - 99.2% / 97.7%
     - 99.2% / 97.7%
     - 99.2% / 97.7%
   * - Mutants, all / control
     - 96.7% / 85%
     - 96.7% / 80%
     - 96.7% / 80%
   * - Bench time, twelve runs
     - 40.2 s
     - 35.8 s
     - not read

The worst path of each path group, mode and check is the same in S10 as in S6:
``scripts/worst_paths.py`` on S10's timing reports writes ``s6-worst-paths.txt`` again but for its
title line, so that record stands for S10 too.

The project's checks on S10's build: floorplan 34 of 34; ``clk_core`` 3.115 / 0.216 ns at ss and
1.129 / 0.071 ns at ff over 6,730 sinks and the 5 ahead of the root gate, ``clk_adc`` 0.856 /
0.025 ns at ss; every scan chain shifts intact; no unknown control output. The hand-off check gave
94 passed and 0 failed, with the same deviations as S9 (record L20). S10 took 87 minutes
from the empty build folder to the end of the hand-off check.

S9
--

S9 gave SIGNOFF PASS with 28 checks, the project's checks passed, and the hand-off check gave 94
passed and 0 failed (record L20). S9 took 80 minutes from the empty build folder to the end of the
hand-off check. Its figures equal S10's but for the control mutants, 16 of 20, since its bench did
not yet have the check for mutant 96.

S11
---

Commit e7eab3d holds S10's figures in ``runs/signoff.csv`` and differs from c7402f7 only in that
file. Checked out beside the locked limits, on S10's build, in 37 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 1998 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baradero_sce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal S10's; the bench's twelve runs took 36.4 s.
