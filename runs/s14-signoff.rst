S14 and S15: the release runs of release 1.3
============================================

S14 is a clean checkout of commit 48f8138 beside the locked limits, with ``build/`` linked to an
empty folder, that ran ``make signoff SIGNOFF_FLAGS=--record`` once. It rebuilt every stage from
committed files (layout L23), wrote the hand-off views, ran the whole sign-off and then the project's
own checks and the hand-off check. S15 applied the release bars to S14's build from commit 6136e1e
of the same checkout, which holds S14's figures and differs from 48f8138 only in documents and run
records.

Two earlier clean checkouts did not become the release. Commit 101f245 gave SIGNOFF PASS with 29
checks, and its spare check failed on the reach (117.6 um at the east edge); commit 9b860d2 failed
the sign-off's electrical check on one net at 0.509 ns (record L23).

S14
---

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        18 of 18 items passed, 117 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        45 of 45 items passed, 468 s
    PASS  power        6 of 6 items passed, 761 s
    PASS  clocks       28 of 28 items passed, 769 s
    PASS  gatesim      24 of 24 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1551 s
            note: survivor 2 (all): rtl/sce_sequencer.sv:766: u_sequencer.state_invalidate is never reset
            note: survivor 23 (all): rtl/sce_gi_corr.sv:874: u_gi_corr.cordic_z[6] inverted ...
            note: survivor 94 (control): rtl/sce_cpilot.sv:350: u_cpilot.sum_valid stuck at 0 ...
            note: survivor 103 (control): rtl/sce_gi_corr.sv:682: u_gi_corr.valid_9 stuck at 1 ...
            note: survivor 106 (control): rtl/sce_cpilot.sv:618: 'cp_valid && cp_last' inverted ...
    PASS  drc          3 of 3 items passed, 1752 s
    SIGNOFF PASS baradero_sce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The survivors are those of S12 on the same RTL: 23 and 94 are killed by the unit benches of record
M4, 2 and 103 are proved harmless there and 106 is excluded by the FFT interface rule (record M3).
The bench ran beside nothing else of the project's.

.. list-table::
   :header-rows: 1

   * - Figure
     - S14 (L23, release 1.3)
     - S12 (L21, release 1.2)
   * - Setup at ss, func / shift
     - +0.989 / +1.926 ns
     - +0.868 / +1.333 ns
   * - Hold at ff
     - +0.150 ns
     - +0.132 ns
   * - Tightest removal (ff)
     - +0.346 ns
     - +0.322 ns
   * - ``clk_core`` latest / skew at ss (clock check)
     - 3.354 / 0.407 ns
     - 3.274 / 0.321 ns
   * - ``clk_core`` mean arrival at ss / tt / ff (sign-off)
     - 3.092 / 1.687 / 1.121 ns
     - not listed here
   * - Clock slew at the sinks, tt
     - 119 ps
     - 135 ps
   * - Cells (synthesis) / spare cells / cell area
     - 47,089 / 1,260 / 672,082 um2
     - 47,089 / none / 653,277 um2
   * - Static IR drop, worst rail
     - 0.70% (12.7 mV)
     - 0.70% (12.7 mV)
   * - Power (workload, tt)
     - 54.9 mW (14.9 mW without the SRAM allowance)
     - 54.8 mW (14.8 mW)
   * - Coverage, lines / branches
     - 99.2% / 92.1%
     - 99.2% / 92.1%
   * - Mutants, all / control
     - 93.3% / 85%
     - 93.3% / 85%

The sign-off counts cells in the synthesis netlist, which holds no spare cell; the layout adds the
1,260 spare cells, so 48,349 cells in all, and the cell area includes them. The power includes the
spare cells, which only leak.

The project's own checks on S14's build: floorplan 34 passed (utilization 46.8%, 47.0% with the spare
cells), spares 6 passed (126 groups, 1,260 cells, the farthest placed cell 108.6 um from a group's
centre), clocks 4 passed at each corner (``clk_core`` 3.354 / 0.407 ns at ss, 1.187 / 0.144 ns at ff),
scan 8 chains shifted intact, with 63 synchronizer or free-running flops and 189 spare flops outside
them, and the unknown-output check 1 passed. The hand-off check gave 169 lines passed and
0 failed, with the pins against the frozen pin file and the equivalence in two proofs
(about 25 s (15 s and 1 s for the two proofs)).

S15
---

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baradero_sce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in S14, in 31 minutes. The bench took 62 s beside a run of continuous
integration on the same machine.
