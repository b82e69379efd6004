S19 to S21: the release runs of release 1.4
============================================

Each release run is a clean clone beside the locked limits, with ``build/`` linked to an empty
folder. ``make signoff SIGNOFF_FLAGS=--record`` there rebuilds release 1.3 from its commit, then runs
release 1.4's side and release 1.3.1's side (its ECO form) at once, and writes each step's wall time
to ``build/times.txt``.

S19 and ci_14, commit a147e7d
-----------------------------

Continuous integration on a fresh clone of a147e7d stopped at the 90 MHz bench: its runner passed
the workload's entry of ``design.json``, ``+test=workload +period_ns=11.111``, as one argument, and
the bench answered ``unknown test 'workload +period_ns=11.111'``. S19, started beside it, was stopped
before it reached that step. Commit 56f462c passes each word of an entry apart. A first start of S20
then stopped at release 1.3.1's sign-off, which refused an output folder that the stopped S19 had
left in the build folder (``holds files that signoff did not write``); the folder was emptied and S20
started again from a fresh clone.

S20, commit 56f462c
-------------------

``make signoff SIGNOFF_FLAGS=--record`` exited 0 after 86 minutes:

=================================== =======
Step                                Seconds
=================================== =======
release-base                        380
release-1.3.1 source                0
release-1.3.1 metal-eco             258
release-1.3.1 signoff               1,950
release-1.3.1 metal-eco-checks      431
release-1.4 layout                  411
release-1.4 hand-off views          597
release-1.4 signoff                 2,020
release-1.4 checks                  104
release-1.4 90 MHz bench            173
release-1.4 90 MHz calibration      514
release-1.4 90 MHz restart set      137
release-1.4 hand-off check          417
release-1.4 75 MHz timing           388
=================================== =======

Release 1.4's sign-off (``signoff/baradero_sce.toml``, core at 11.111 ns):

::

    PASS  lock         3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        18 of 18 items passed
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        6 of 6 items passed
    PASS  clocks       28 of 28 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS baradero_sce: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the layout with release 1.3's final DEF, rebuilt in the same run, and kept
ports, pins, pin order and outline. Setup +1.118 ns and hold +0.126 ns (func, ss and ff), power
57.96 mW, IR drop 0.73%, coverage 98.19% of lines and 91.12% of branches, mutants 26 of 30 and 16 of
20. The goal on ``period_ns`` (at most 11.111) passed; on the same layout with the core at 13.333 ns
(``signoff run --only timing,goals -D core_period=13.333`` on L34's build in the working copy) it
failed, ``fail period_ns: 13.333 (at most 11.111)``, as it must.

The project's checks on the same build: floorplan 34 passed with the utilization as its listed
miss (47.09%), spares 7 (the register group 21.1 um from the read flops' middle), clocks 4 and 4
(``clk_core`` 3.457 / 0.373 ns at ss, ``clk_adc`` 1.490 / 0.031 ns), scan 8 chains shifted intact,
unknown outputs 1, and every fault run failed its check as it should. The 90 MHz bench passed its
twelve runs and its fault run (sleep, restart and regs fail with the field at 525), the 90 MHz
calibration bench 168 checks in both simulators and its fault run, and the 90 MHz restart set 31
runs in two and in four states (24 passed, seven listed 4K misses, 0 failed). The hand-off check
passed 169 lines, with 0 failed. The sign-off's timing group on the same layout with the core at
13.333 ns passed its eight checks (``clk_core`` setup +3.340 ns, worst +2.683 ns on the shift mode's
reset bounds).

Release 1.3.1's side, in its ECO form (``eco/baradero_sce.toml`` run in the patched copy): SIGNOFF
PASS, 29 passed, lock not applicable there, frozen 8 of 8 against release 1.3's final DEF, goals 11
of 11; the mask comparison found 37 of 37 layers equal and failed on its two bad inputs. Its figures
equal S17's (setup +0.989 ns, hold +0.150 ns).

Continuous integration on a fresh clone of 56f462c passed in 17.1 minutes (run ci_14b).

S21
---

``signoff run signoff/baradero_sce.toml --release -j 6`` on S20's build, from a checkout of commit
91fc566 beside the locked limits, which holds S20's figures in ``runs/signoff.csv`` and differs from
56f462c in that file alone, gave SIGNOFF PASS in 32 minutes:

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS baradero_sce: 31 passed; not applicable: rebuilt, levels, faults
