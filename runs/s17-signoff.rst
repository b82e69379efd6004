S16 to S18: the release runs of release 1.3.1
==============================================

Each run is a clean clone with ``build/`` linked to an empty folder. ``make signoff`` there unpacks
release 1.3's commit 48f8138 into ``build/release-1.3``, builds it with that commit's own make files,
checks its final DEF against S14's by SHA-256, makes the metal-only change (record E2), writes the
hand-off views from the ECO layout, runs the whole sign-off on ``build/metal_eco`` and then the
project's checks on the ECO, the hand-off check and the mask comparison.

S16, commit f702bbf
-------------------

``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 30 checks passed, frozen among them,
and the project's checks on the ECO passed. The hand-off check then failed one line of 169: its
equivalence job refused the hand-off netlist at once ("candidate-undriven-net ...
u_regs.snapshot_hold[96] has no source"). The mapper had created that register's output net with
plain brackets, and the netlist writer took the name for bit 96 of an undeclared bus
``\u_regs.snapshot_hold``. The sign-off's own checks read the layout and passed; the hand-off
netlist would have carried the fault to the chip's owner. Commit dd0ee8b escapes the brackets as the
base's own nets have them (R6.11). The mask comparison did not run, because ``make`` stopped at the
hand-off check.

Continuous integration on a fresh clone of f702bbf (``.ci/run`` with an empty environment and HOME)
passed in 20.7 min (run ci_131).

S17, commit dd0ee8b
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of dd0ee8b rebuilt release 1.3 (final DEF
SHA-256 as S14's), made the same change as S16 (the same plan, with the one net name escaped), wrote
the hand-off views and ran the sign-off:

::

    PASS  size         2 of 2 items passed, 13 s
    PASS  equiv        6 of 6 items passed, 144 s
            note: compared only with scan_en = 0
    PASS  bench        18 of 18 items passed, 344 s
            note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
    PASS  crossings    8 of 8 items passed, 463 s
    PASS  frozen       8 of 8 items passed, 516 s
    PASS  electrical   19 of 19 items passed, 909 s
    PASS  slack        45 of 45 items passed, 911 s
    PASS  power        6 of 6 items passed, 1226 s
    PASS  clocks       28 of 28 items passed, 1373 s
    PASS  rtl          7 of 7 items passed, 1535 s
    PASS  lvs          10 of 10 items passed, 1554 s
    PASS  gatesim      24 of 24 items passed, 1765 s
    PASS  mutants      2 of 2 items passed, 2523 s
    PASS  drc          3 of 3 items passed, 2999 s
    SIGNOFF PASS baradero_sce: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check started from release 1.3's final DEF and kept ports, base layers, placement, pins,
pin order, outline and the via4 and met5 wires: 0 cells added, removed, resized or moved, 72 nets
rerouted (the change touched 62; the router moved ten neighbours within the metal layers). Its
equivalence check compared the ECO netlist with the synthesis of the new RTL, register by register
(7,536 next states), and the gate simulation ran all twelve runs of the bench on that synthesis and
on the ECO netlist. The electrical check's worst slew at ss is 0.332 ns on a macro's address pin;
the sign-off's extraction reads the change's nets lighter than the stage's own, which gave 0.453 ns
on the base's read path into ``reg_rdata[7]`` (record E2).

.. list-table::
   :header-rows: 1

   * - Figure
     - S17 (release 1.3.1)
     - S14 (release 1.3)
   * - Setup at ss, func / shift
     - +0.989 / +1.923 ns
     - +0.989 / +1.926 ns
   * - Hold at ff
     - +0.150 ns
     - +0.150 ns
   * - ``clk_core`` latest / skew at ss (clock check)
     - 3.355 / 0.408 ns over 6,737 pins
     - 3.354 / 0.407 ns over 6,733 pins
   * - Clock slew at the sinks, tt
     - 119 ps
     - 119 ps
   * - Cells, sign-off count (logic cells of files.synth)
     - 46,751, the new RTL's synthesis
     - 47,089
   * - Static IR drop, worst rail
     - 0.70% (12.7 mV)
     - 0.70% (12.7 mV)
   * - Power (workload, tt)
     - 54.9 mW (14.1 mW without the SRAMs' 40.8 mW)
     - 54.9 mW
   * - Coverage, lines / branches
     - 99.2% / 92.1%
     - 99.2% / 92.1%
   * - Mutants, all / control
     - 93.3% / 85%
     - 93.3% / 85%

The survivors are S14's (2, 23, 94, 103, 106; record M4 and M3), and no drawn mutant lies in the
lost-lock logic. runs/signoff.csv holds S17's figures, which equal S16's.

The project's checks on the ECO (``make eco-checks``) then gave: floorplan 34 of 34, its scan items
naming the five new registers outside the chains; spares 7 of 7 (31 in use: five dfrtp_1, six
nand2_1, four inv_2, three o21ai_1, two nor2_1, one a21oi_1, ten buf_8; 1,103 free); clocks 4 and 4
at each corner (``clk_core`` 3.355 / 0.408 ns at ss, 1.187 / 0.144 ns at ff; ``clk_reg`` 1.899 /
0.149 ns at ss); scan 8 chains shifted intact; unknown outputs 1 of 1; and both bad lists of
``check-eco-lists-fault`` failed as they should.

The hand-off check on the ECO's views gave 169 lines passed and none failed: the LEF's pins against
the ECO's DEF and the frozen pin file, every SDC against the project's, the top in both modes at
every corner, and the hand-off netlist equivalent to the new RTL with ``scan_en`` and ``test_mode``
at 0, in one proof with free registers that took about 9 min (``equiv-eco`` on the hand-off
netlist). The mask comparison (``make metal-eco-checks``) XORed every layer outside the router's
against release 1.3's GDS: 37 of 37 empty. The router's layers that differ are mcon, met1, via,
met2, via2, met3, via3 and met4 (drawing); their pin and label layers are equal. Its
fault runs failed as they should: one cell moved by one site shows on diff (4 polygons, 1.306 um2),
and the ECO netlist's proof with one nand2 changed to a nor2 gave not equivalent. ``make signoff``
ended with exit status 0 after 109 min.

S18, the release bars
---------------------

``signoff run signoff/baradero_sce.toml --release`` on S17's build from the same clone of dd0ee8b,
beside the locked limits, whose ``runs/signoff.csv`` already held S17's figures (equal to S16's):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 348 s
    PASS  bench        18 of 18 items passed, 723 s
            note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 2540 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baradero_sce: 31 passed; not applicable: rebuilt, levels, faults

It ran beside the end of S17's own checks and took 43 min.

Restart set and calibration bench
---------------------------------

The RTL of release 1.3.1 differs from release 1.3's in the register block, so the restart set and
the calibration bench ran again on it (the RTL of f702bbf, which dd0ee8b keeps). ``make restart-set
restart-four-state`` gave 28 runs in each simulator, 22 passed and the six listed 4K misses, with
every figure equal to release 1.3's (worst 2K lock 4,218 of 4,224 samples at G = N/32 and 5,029 of
5,120 at G = N/4); ``make restart-table`` wrote ``doc/restart_runs.rst`` unchanged. ``make
calibration`` gave 168 checks passed, worst wake error 14.35 samples at 262,144 sleep cycles against
G/8 = 128.

The bench against release 1.3
-----------------------------

``git diff 48f8138 -- tb`` adds 93 lines to ``tb/baradero_sce_tb.sv`` and changes one: the regs
run's mask of "STATUS after a write" widens from ``0x7F`` to ``0xFF``, so that the check now reads
bit 7 too. No run is added or removed, and every earlier check stays. The added checks:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Added checks
   * - ``acq_2k``
     - STATUS[7] clear after acquisition and the block move, after the stop from locked ahead of the
       new THRESHOLD, and at every read while locked up to 2.7 symbols; a ``clk_reg`` reset held
       from 2.7 to 3.15 symbols after the lock, so that the third missed peak falls inside it and its
       report arrives in the sixth cycle after the release, where a STATUS write with bit 7 = 1 is
       taken: reads in cycles 2, 4 and 8 give 0, the held word (locked, no loss) and search with the
       flag set; the flag survives a read and a write of ``0xFFFF_FF7F`` and clears with a write of
       ``0x80``, then stays clear over four reads; a second ``clk_reg`` reset confirms that
       snapshots land in cycles 3 and 6 (STATUS 0 in cycles 1 and 3, TIMING different in cycles 5
       and 7)
   * - ``sleep``
     - STATUS[7] clear after the 2K sleep and wake-up, after the adc reset that drops the context
       while locked, and after the 4K sleep and wake-up
   * - ``regs``
     - STATUS[7] read in the check after a write (the mask above), clear after the ``clk_reg``
       reset with lock held and after run = 0 reaches the core

The same-cycle check fails on RTL with the clear winning over the set ("a loss reported in the cycle
of a write with bit 7 = 1 was cleared"), seen on a scratch copy of the final RTL; on scratch copies
of the first RTL form, a clear decoded from bit 6, a clear by a read, and every exit from locked
taken as a loss each failed too.
