S33 and S34: the release runs of release 1.8
=============================================

S33
---

A clean clone of 6ab9d78 (the mend, its bench and the frozen starts of release 1.7) beside the
locked limits, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``.
Release 1.7's commit dee9b29, rebuilt in the working tree and copied into the clone's ``build/``,
passed the target's SHA-256 check for both final DEFs (strip ``557704e5...``, slot ``4fef02fa...``).
Continuous integration ran beside it (ci_18b), so the sign-off steps took longer than
in S31. Wall times:

======================================= =======
Step                                    Seconds
======================================= =======
release 1.7 rebuilt                           5
views                                         1
90 MHz bench model                          161
slot layout                                 408
strip layout                                438
slot hand-off views                         635
strip hand-off views                        651
slot signoff                               3898
strip signoff                              3908
strip checks                                  4
======================================= =======

- Strip (``signoff/baradero_sce.toml``): SIGNOFF PASS, 30 checks passed; setup +0.870 ns, hold
  +0.128 ns, 57.61 mW. Its side then stopped at the project's spare check::

      FAIL  register group: group g126 69.4 um from the middle of 24 read flops of the register port (2748, 605 um), 40 um allowed

- Slot (``signoff/baradero_sce_2x1.toml``): SIGNOFF FAIL on the frozen check alone::

      FAIL  frozen       3 of 4 items passed, 496 s
              fail outline: 2 changes: core (was 10.12 10.88 3536.48 1762.56, is 10.12 10.88 3542.0 1765.28), die (was 0.0 0.0 3546.88 1773.44, is 0.0 0.0 3552.32 1776.16)

  The slot's row count still followed the netlist's cell area, which the mend's registers had raised
  past one more row (645).

Both were mended in c70e2e4 (the slot's 644 rows held; the strip's register point moved to
(2744, 595)), judged at placement in the working tree (strip group 18.8 um, slot 1.4 um from the
flops' middle) before S34.

S34
---

A clean clone of c70e2e4 (release 1.8) beside the locked limits, with ``build/`` linked to an empty
folder and release 1.7's rebuild copied in as for S33 (both SHA-256 checks passed), ran ``make
signoff SIGNOFF_FLAGS=--record``. Continuous integration (ci_18c) ran beside it for
its first 30 minutes. Wall times of the target:

======================================= =======
Step                                    Seconds
======================================= =======
release 1.7 rebuilt                           3
views                                         1
90 MHz bench model                          125
strip layout                                410
slot layout                                 445
strip hand-off views                        687
slot hand-off views                         678
slot signoff                               3664
strip signoff                              3715
slot checks                                 119
90 MHz bench at gate level                  162
90 MHz bench in four states                  34
90 MHz restart faults                        13
merged coverage                             397
slot hand-off check                         486
slot 75 MHz timing                          463
======================================= =======

The slot's side passed every step. Its sign-off (``signoff/baradero_sce_2x1.toml``)::

    SIGNOFF PASS baradero_sce_2x1: 30 passed; not applicable: rebuilt, levels, faults, record

with frozen 4 of 4 against release 1.7 (ports, pins, pin order and outline, 0 changes), setup
+0.820 ns (func, ss) and +1.830 ns (shift), hold +0.120 ns (ff), 57.49 mW, IR 0.39% (6.95 mV),
clock slew at the sinks 118.5 ps at tt, coverage 99.23% lines and 92.46% branches, mutants 27 of 30
(90%) and 16 of 20 (80%). The project's checks all passed with their fault runs: floorplan 35
(utilization 46.80%, 47.15% with the spare cells), spares 7 (register group g204 1.4 um from the
read flops' middle at (1937, 846 um)), clocks (``clk_core`` 3.268 / 0.310 ns at ss, 1.191 / 0.136 ns
at ff; ``clk_adc`` 0.795 / 0.019 ns at ss), scan, unknown outputs, supply. The 90 MHz bench on the
slot's hand-off netlist and in four states passed with their fault runs, the restart faults at
90 MHz failed as they must, the merged coverage read 716 of 814 branch points by the locked bench and
725 with the 90 MHz and unit benches, the hand-off check 169 lines with none failed, and the timing
group with the core at 13.333 ns passed (func setup +3.042 ns at ss).

The strip's sign-off ended in an error of its routing check while the slot's sign-off ran beside it::

    ERROR routing      4 of 5 items passed, 1664 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 189 STEP 6614 ;; see .../signoff/baradero_sce/routing/tile46.log
    SIGNOFF FAIL baradero_sce (not signed off): 29 passed; failed: routing; not applicable: rebuilt, levels, faults, record

The kernel log shows the out-of-memory stop of that rule-check session (``openroad.bin``, 9.7 GB
resident), as in S29. Every other check of the strip passed. The strip's sign-off was then run again
alone on the same build (the same command with ``--record``), and the rest of the strip's side by
hand on the same build, the RTL's benches beside it:

- Strip sign-off alone (``signoff run signoff/baradero_sce.toml -j 5 --record``, 3,525 s)::

      SIGNOFF PASS baradero_sce: 30 passed; not applicable: rebuilt, levels, faults, record

  routing 5 of 5 and frozen 4 of 4 against release 1.7 among them; setup +0.991 ns (func, ss) and
  +1.948 ns (shift), hold +0.141 ns (ff), 57.63 mW, IR 0.73% (13.10 mV), clock slew at the sinks
  115.0 ps at tt, coverage 99.23% lines and 92.46% branches, mutants 27 of 30 and 16 of 20
  (survivors 2, 25, 26 of all; 91, 95, 105, 108 of the control set, as on the slot).
- The project's checks with their fault runs (116 s): all passed; floorplan 34 with utilization
  47.17% (47.39% with the spare cells) as the listed miss, spares 7 (register group g126 18.8 um
  from the read flops' middle at (2761, 602 um)), clocks (``clk_core`` 3.336 / 0.341 ns at ss,
  1.211 / 0.144 ns at ff), scan, unknown outputs, supply.
- The RTL's steps (1,350 s in all): the 90 MHz bench 12 of 12 and its fault run, the further
  benches (6, 10, 8, 8 and 9 runs) with their fault runs, the calibration bench 168 of 168 (wake
  error 21.52 samples at 262,144 sleep cycles), the restart set 31 runs with 24 passed and the seven
  listed 4K misses, in two and four states.
- The hand-off check (547 s with the checks): 169 lines, none failed.
- The timing group with the core at 13.333 ns (``--out build/signoff/timing-75``, 544 s): func
  setup +3.213 ns at ss.

``runs/signoff.csv`` holds the figures that the two ``--record`` runs wrote.
