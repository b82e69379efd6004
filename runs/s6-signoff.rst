S6 to S8: the release runs of release 1.0
=========================================

A clean checkout of commit 09f686f, with ``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` once. It rebuilt every stage from committed files (synthesis to GDS, layout
L19, byte-identical to the DEF that the working copy had built), wrote the hand-off views, ran the
whole sign-off (S6) and then the project's own checks and the hand-off check. A second checkout of
the same commit beside the locked limits ran ``signoff run signoff/baradero_sce.toml --release``
on the same build (S7). S6 could not find the locked limits from its folder, so its lock check was
not applicable; S7 compared them.

S6
--

::

    PASS  clocks       28 of 28 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/sce_sequencer.sv:648: u_sequencer.state_invalidate is never reset
            note: survivor 96 (control): rtl/sce_gi_corr.sv:269: u_gi_corr.pass_has stuck at 0
    SIGNOFF PASS baradero_sce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S6
     - S4 (L16)
   * - Setup at ss, func / shift
     - +1.033 / +2.309 ns
     - +1.184 ns (func)
   * - Hold at ff
     - +0.147 ns
     - +0.155 ns
   * - Cells after synthesis
     - 46,573
     - 46,761
   * - Utilization with scan, taps and repair
     - 48.6%
     - 48.6%
   * - Static IR drop, worst rail
     - 1.18% (21.2 mV)
     - 1.16% (21.0 mV)
   * - Power
     - 97.1 mW (56.7 mW in the SRAMs)
     - 97.2 mW
   * - Coverage, lines / branches
     - 99.2% / 97.7%
     - 99.2% / 97.8%
   * - Mutants, all / control
     - 96.7% / 80%
     - 93% / 80%
   * - Clock slew at the sinks, worst
     - 135 ps
     - not read

The survivors are those of record M2 (3, 96, 103, 106 and 111); the correlator fix left their
numbering as it was. The project's checks on the same layout: floorplan 34 of 34; ``clk_core``
3.115 / 0.216 ns at ss and 1.129 / 0.071 ns at ff over every pin, ``clk_adc`` 0.856 / 0.025 ns at
ss; every scan chain shifts intact; no unknown control output over 80 us.

Worst paths
-----------

``scripts/worst_paths.py`` wrote the worst path of each path group, mode and check of S6 into
``s6-worst-paths.txt`` beside this record. What limits each:

- ``clk_core`` setup at ss, func (+1.033 ns): the correlator's complex product, ``prod_i`` to
  ``new_i``, 21 stages of which the carry chain of full adders takes most.
- ``clk_adc`` setup (+9.3 ns): ``adc_valid`` through the elastic buffer's write decode to an entry;
  the 12.3 ns input budget leaves most of the 27.3 ns period to the block.
- ``clk_reg`` setup (+9.0 ns): ``reg_addr`` through the read multiplexer to ``reg_rdata``, within
  the 23 ns port budget.
- ``clk_sleep`` setup: the off counter's comparison, against a 30.5 us period.
- Recovery at ss (+6.26 ns): the core reset synchronizer's release through its buffer tree to the
  farthest flop; path delay (+3.19 ns): ``rst_adc_n`` from its east-edge pin across the band to the
  adc reset synchronizer at the west, bounded by its 10 ns maximum delay.
- Hold at ff (+0.147 to +0.165 ns): the second stages of the two-flop synchronizers, whose data
  comes straight from the first stage with one hold buffer at most; removal at ff (+0.279 ns): the
  elastic buffer's read-side reset release.

S7
--

The release bars, applied to the same build from a checkout of 09f686f beside the locked limits,
passed the lock and every other check but the record, whose figures in that checkout were still
those of S4:

::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 16648, recorded as 16650 (within 0.02)
    SIGNOFF FAIL baradero_sce (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

S6 had written its own figures into the clean checkout's ``runs/signoff.csv``, which was then
committed. S8 applies the release bars again to the same build from that commit.

S8
--

Commit 0f1b14c holds S6's figures in ``runs/signoff.csv`` and differs from 09f686f only in
documents, run records and scripts that the build does not use. Checked out beside the locked
limits, on the same build:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baradero_sce: 30 passed; not applicable: frozen, rebuilt, levels, faults
