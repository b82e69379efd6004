S28 to S30: the release runs of release 1.6
===========================================

S28 is a clean clone beside the locked limits with ``build/`` linked to an empty folder. ``make
signoff SIGNOFF_FLAGS=--record`` there rebuilds release 1.5's commit a2a816c (both blocks), then
runs the strip's side and the slot's side at once, with at most two sign-off runs going, and writes
each step's wall time to ``build/times.txt``.

S28, commit bc4ff44
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of bc4ff44 exited 0 after 108 minutes:

======================================= =======
Step                                    Seconds
======================================= =======
release 1.5 rebuilt                         387
views                                         1
90 MHz bench model                          132
slot layout                                 365
strip layout                                366
slot hand-off views                         562
strip hand-off views                        562
strip signoff                             3,070
slot signoff                              3,073
slot checks                                 108
strip checks                                113
90 MHz bench                                 77
90 MHz bench at gate level                  171
90 MHz bench in four states                  37
90 MHz restart faults                        11
further benches                             209
merged coverage                             366
90 MHz calibration                          548
90 MHz restart set                          147
slot hand-off check                         481
strip hand-off check                        490
slot 75 MHz timing                          433
strip 75 MHz timing                         385
======================================= =======

The rebuilt release 1.5 gave both final DEFs with their release runs' SHA-256 (strip
``6d6de81a...``, S20; slot ``4e75e207...``, S26). The slot's sign-off
(``signoff/baradero_sce_2x1.toml``, core at 11.111 ns):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      12 of 12 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       28 of 28 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baradero_sce_2x1: 30 passed; not applicable: rebuilt, levels, faults, record

The strip's sign-off (``signoff/baradero_sce.toml``) gave SIGNOFF PASS with the same 30 checks, frozen
among them against release 1.4's final DEF (ports, pins, pin order and outline, 4 of 4), in 3,070 s.
The figures that the record wrote to ``runs/signoff.csv``:

======================= ================ ================
Figure                  Strip            Slot
======================= ================ ================
setup slack (func, ss)  +0.974 ns        +1.018 ns
hold slack              +0.140 ns        +0.142 ns
power                   57.80 mW         58.01 mW
IR drop                 0.73% (13.1 mV)  0.39% (7.0 mV)
synthesis cells         50,568           50,568
cell area               705,832 um2      712,147 um2
wire length             2.758 m          2.735 m
mutants                 27 of 30, 16/20  27 of 30, 16/20
coverage                99.22% / 92.23%  99.22% / 92.23%
======================= ================ ================

Against release 1.4's S20 figures the strip's setup slack is 0.144 ns less (+0.974 against +1.118
ns), its worst core path now in the Farrow (``u_farrow.extra_wait`` to a ``p1_high`` register,
``s28-worst-paths.txt``) where S20's was in the time filter; the slot's is 0.032 ns less than S26's
(+1.018 against +1.050 ns), its worst core path in the rotator (``u_rotator.i_cos_high`` to
``sum_i``, ``s28-worst-paths-2x1.txt``) where S26's was in the continual-pilot unit. Neither unit's
RTL changed; the causes were not traced further. Coverage and mutants count the further benches, which the
sign-off runs as extra benches; by the locked bench alone they are 98.2% of lines, 91.1% of
branches and 26 of 30 mutants, which is what binds at a release.

The project's checks passed on both blocks, each fault run failing its check: floorplan 34 on the
strip with the utilization as its listed miss (47.06%, 47.28% with the spare cells) and 35 on the
slot (46.70%, 47.05%), spares 7 (farthest cell 107.6 um from its group on the strip, 105.2 um on
the slot; the register group 36.1 and 21.1 um from the read flops' middle), clocks 4 and 4 on the
extracted final layouts (``clk_core`` 3.335 / 0.291 ns on the strip and 3.044 / 0.298 ns on the
slot at ss), scan 8 chains shifted intact, unknown outputs 1 and supply sources 2. The 90 MHz bench
passed its twelve runs and its fault run on the RTL, on the slot's hand-off netlist and in four
states; the restart faults failed as expected; the further benches passed 24 runs and their three
fault runs failed as they should; the calibration bench passed 168 checks (worst wake error 21.52
samples at 262,144 sleep cycles, rough crystal); the restart set passed 24 of 31 runs in two and
four states with the seven listed 4K misses, with release 1.4's figures run for run; the merged
coverage read 702 (locked bench) and 711 of 800 branch points. The hand-off check passed 169 lines
with none failed on each block. The timing groups at 13.333 ns passed (``clk_core`` setup +3.196 ns
on the strip and +3.240 ns on the slot).

The final layouts in S28 are those that the same commit's RTL and flow gave in the working tree
before it (SHA-256 ``ba927708...`` for the strip and ``5adf3755...`` for the slot), so
``runs/layout.png`` and ``runs/layout_2x1.png`` are their final stages' pictures, scaled to 1,600
pixels wide with ImageMagick's ``convert -resize 1600x -strip``. The global route of the final
stage left 129 gcell edges over the adjusted capacity on the strip and 16 on the slot, all with
free tracks, and the router's rule check found no marker.

S29, commit 3761d1d
-------------------

``signoff run --release -j 5`` for both configurations, side by side on S28's build from a checkout
of 3761d1d beside the locked limits. 3761d1d holds in ``runs/signoff.csv`` the figures that S28
wrote and differs from bc4ff44 in documents, run records and pictures only. The slot
(``signoff/baradero_sce_2x1.toml``, output ``build/signoff/release_2x1``) gave SIGNOFF PASS in 38
minutes:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      12 of 12 items passed
    PASS  bench        18 of 18 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       28 of 28 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS baradero_sce_2x1: 31 passed; not applicable: rebuilt, levels, faults

The strip (``signoff/baradero_sce.toml``, output ``build/signoff/release``) gave SIGNOFF FAIL: 30
checks passed and the routing check failed, because the kernel's out-of-memory killer stopped one of
its rule-check sessions (11.5 GB resident) while both sign-off runs were going:

::

    ERROR routing      4 of 5 items passed, 1360 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 189 STEP 6614 ;; see .../signoff/release/routing/tile46.log
    SIGNOFF FAIL baradero_sce (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The same check had passed on the same layout in S28, where the two sign-off runs also went side by
side (``routing 5 of 5``). S27 had run two release bars at once without running out of memory. The
strip's release bars were run again alone as S30.

ci_16, commit 9b0daa8
---------------------

``.ci/run`` with an empty HOME on a fresh clone of 9b0daa8, beside the strip's release bars of S30,
stopped after 1,069 s at ``make extra-benches-four-state``, which wrote its log into a folder that it
had not made (the target had been tried only in a working tree where the folder existed). Every step
before it passed, both blocks placed with their early sign-off and floorplan checks. Commit 6da445e
makes the folder.

S30, commit 3761d1d
-------------------

The strip's release bars alone, ``signoff run signoff/baradero_sce.toml --release -j 5`` on S28's
build from the same checkout as S29 (output ``build/signoff/release_strip``), beside ci_16 and
ci_16b but no other sign-off run, gave SIGNOFF PASS with 31 checks passed (not applicable: rebuilt,
levels, faults) in 40 minutes, among them:

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       28 of 28 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS baradero_sce: 31 passed; not applicable: rebuilt, levels, faults

ci_16b, commit 6da445e
----------------------

``.ci/run`` with an empty HOME on a fresh clone of 6da445e passed in 1,052 s (17.5 min), beside
S30: the model's tests, the mutant proofs, the unit benches, the sign-off's lock, design, bench,
mutants and coverage checks, the 90 MHz bench, the further benches in two and four states with
their fault runs, and both blocks placed with their equivalence, early sign-off and floorplan
checks.
