S22 to S27: the release runs of release 1.5
===========================================

Each release run is a clean clone beside the locked limits, which hold release 1.4's bench, the 90
MHz bench and the derivative's limits, with ``build/`` linked to an empty folder. ``make signoff
SIGNOFF_FLAGS=--record`` there rebuilds release 1.3 from its commit, then runs release 1.5's side
(the slot), release 1.4's side (the strip) and release 1.3.1's side (its ECO form) at once, and
writes each step's wall time to ``build/times.txt``.

S22, commit 4ed2776
-------------------

``make signoff SIGNOFF_FLAGS=--record`` exited 2 after 91 minutes. Release 1.5's side gave SIGNOFF
PASS with 29 checks passed (frozen and record not applicable: the slot's pins are new and it had no
figures yet), and release 1.4's side SIGNOFF PASS with 30; on both, the project's own checks and
their fault runs, the 90 MHz benches, the hand-off check and the timing run at 13.333 ns passed.
The strip's final DEF had S20's SHA-256, and the slot's final DEF was L49's. Release 1.3.1's
sign-off was stopped by the kernel's out-of-memory killer (a python3 process of the sign-off at
8.7 GB) after 18 of its check groups had passed, while the three sides' sign-off runs went at once
on the 47 GB machine; that side therefore failed. S22's figures for both blocks are those that
commit 8f75393 holds in ``runs/signoff.csv``.

A rerun of release 1.3.1's side alone on S22's build (``make signoff-1.3.1``, S22b) and the
sign-off's release bars on S22's build from 8f75393 (S23) were started; no result of either was
read before the session ended, and the build folders were lost with it, so neither counts.
Commit 88dd6bd then let at most two sign-off runs go at once (``scripts/signoff_slot.sh``).

ci_15a, commit 88dd6bd
----------------------

A first continuous integration run of 88dd6bd, started by hand with an empty environment rather
than an empty HOME alone, stopped at the unit benches, which found no kit (``PDK_ROOT`` unset). Its
log showed a fault of the project's own: ``make[1]: Nothing to be done for 'ci-layout-strip'`` and
the same for ``ci-layout-2x1``. The two targets are phony, and make looks up no plain pattern rule
for a phony target, so since they were written the CI had placed neither block; the CI that passed
on 8f75393 (907 s) ran the RTL's checks alone. Commit fc4fba3 gives them a static pattern rule, and
``make -n ci`` then lists both layouts. S24 was started on fc4fba3.

ci_15, commit fc4fba3
---------------------

``.ci/run`` with an empty HOME on a fresh clone of fc4fba3 passed in 877 s (14.6 min). Its log shows
both layouts placed side by side (``make OUTLINE=strip place`` and ``make OUTLINE=2x1 place``), the
equivalence of each placed netlist with the RTL, ``signoff run --early`` on each placed DEF (SIGNOFF
PARTIAL, 5 passed, as an early run gives) and the floorplan check with its fault run on each.

S24, commit fc4fba3
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of fc4fba3, with at most two sign-off runs
at once. Release 1.3.1's side gave SIGNOFF PASS with 29 checks passed (lock not applicable in its
copy), and its mask comparison and fault runs passed. Release 1.5's side gave SIGNOFF PASS with 29
checks passed (frozen and record not applicable) and S22's figures; its own checks, the 90 MHz bench
at gate level and in four states, the restart faults at 90 MHz, the merged coverage, the hand-off
check (169 passed, 0 failed) and the timing run at 13.333 ns (``clk_core`` setup +3.272 ns) passed.
The strip's final DEF had S20's SHA-256 and the slot's L49's
(``4e75e207...a400ca28``).

Reading the slot's clock check log beside the sign-off's showed a fault of the release run: the
slot's check gave ``clk_adc`` 1.340 ns at ss where the sign-off's mean at the adc port registers was
0.777 ns. The make variables that name the final DEF and the sign-off's parasitics for the check are
set when the Makefile is read, for the default outline, so the slot's side passed the strip's final
layout and parasitics to its clock check (with the slot's settings); S22 had the same fault. The
check run by hand on S24's slot layout and parasitics read:

========== ======================= =======================
Clock      ss_100C_1v60 (ns)       ff_n40C_1v95 (ns)
========== ======================= =======================
clk_core   3.185 / 0.289           1.178 / 0.125
clk_adc    0.785 / 0.015           0.321 / 0.009
clk_reg    1.517 / 0.082           0.596 / 0.056
clk_sleep  1.097 / 0.009           0.437 / 0.007
========== ======================= =======================

Commit a2a816c names each side's own final DEF and parasitics, and S26 was started on it from a
fresh clone while S24's strip side went on. S24's release 1.4 side then gave SIGNOFF PASS with 30
checks passed, its own checks (the strip's clock check on its extracted final layout: ``clk_core``
3.301 / 0.289 ns, ``clk_adc`` 1.340 / 0.050 ns at ss), the 90 MHz bench, calibration bench,
restart set (31 runs, 24 passed, seven listed 4K misses) and hand-off check (169 passed). With
S26's two sign-off runs going, S24's last step, release 1.4's timing run at 13.333 ns, left about
10 GB of memory available, and S24 was stopped there by hand. S24's results stand as a record; the
release run is S26.

S26, commit a2a816c
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of a2a816c exited 0 after 128.5 minutes,
with at most two sign-off runs at once (the third side's sign-off waited for a slot, which the
release-1.4 signoff step's time includes). S24 ran beside it for its first 35 minutes and was then
stopped:

======================================= =======
Step                                    Seconds
======================================= =======
release-base                                311
views                                         0
90 MHz bench model                          117
release-1.3.1 release-base                    3
release-1.3.1 source                          1
release-1.3.1 metal-eco                     235
release-1.5 layout                          319
release-1.4 layout                          356
release-1.4 final DEF against S20             0
release-1.5 hand-off views                  564
release-1.4 hand-off views                  574
release-1.3.1 signoff                     2,399
release-1.3.1 metal-eco-checks              473
release-1.5 signoff                       2,531
release-1.5 checks                          133
release-1.5 90 MHz bench at gate level      184
release-1.5 90 MHz bench in four states      61
release-1.5 90 MHz restart faults            15
release-1.5 merged coverage                 406
release-1.5 hand-off check                  442
release-1.5 75 MHz timing                   436
release-1.4 signoff                       4,459
release-1.4 checks                          131
release-1.4 90 MHz bench                     68
release-1.4 90 MHz calibration              550
release-1.4 90 MHz restart set              135
release-1.4 hand-off check                  529
release-1.4 75 MHz timing                   480
======================================= =======

Release 1.5's sign-off (``signoff/baradero_sce_2x1.toml``, core at 11.111 ns):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      12 of 12 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       28 of 28 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS baradero_sce_2x1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal S22's, which ``runs/signoff.csv`` already held, so the record left the file
unchanged: setup +1.050 ns, hold +0.148 ns, power 57.65 mW, IR drop 0.39% (7.03 mV, VDD, at
``u_state_mem3``), clock slew 125.6 ps at tt, coverage 98.19% of lines and 91.12% of branches,
mutants 26 of 30 and 16 of 20, die 6.290 mm2 at aspect 2, 51,165 cells, wire length 2.667 m. The
slot's final DEF is L49's (SHA-256 ``4e75e207...a400ca28``), the strip's S20's (``6d6de81a...``).

The project's checks on the slot: floorplan 35 passed (utilization 46.72%, 47.07% with the spare
cells), spares 7 (206 groups, 2,060 cells, farthest cell 105.2 um from its group, register group
11.1 um from the read flops' middle), clocks 4 and 4 on the final layout with the sign-off's
parasitics (``clk_core`` 3.185 / 0.289 ns at ss, 1.178 / 0.125 ns at ff; ``clk_adc`` 0.785 / 0.015
and 0.321 / 0.009 ns), scan 8 chains shifted intact with the five lost-lock registers on them,
unknown outputs 1 and supply sources 2 (34 VDD and 36 VSS points), and each fault run failed its
check. The 90 MHz bench on the slot's hand-off netlist passed its twelve runs (582 s of run time on
four jobs) and its fault run, the twelve runs in four states and their fault run passed, the three
restart faults at 90 MHz failed as expected, and the merged coverage read 697 (locked bench) and 706
(with the 90 MHz and unit benches) of 794 branch points. The hand-off check passed 169 lines, 0
failed. The timing group at 13.333 ns on the same layout passed its eight checks (``clk_core`` setup
+3.272 ns).

Release 1.4's side: SIGNOFF PASS, 30 passed (lock and frozen among them), S20's figures; floorplan
34 passed with the utilization as its listed miss (47.09%), spares 7, clocks 4 and 4 on the extracted
final layout (``clk_core`` 3.301 / 0.289 ns, ``clk_adc`` 1.340 / 0.050 ns at ss), scan 8, unknown
outputs 1, supply 2, each fault run failing; the 90 MHz bench 12 and its fault run, calibration 168
checks and its fault run, restart set 31 runs in two and four states (24 passed, seven listed 4K
misses), hand-off check 169 passed, timing at 13.333 ns passed (``clk_core`` +3.340 ns). Release
1.3.1's side: SIGNOFF PASS, 29 passed, mask comparison and its fault runs passed.

The worst path of each group at sign-off is in ``s26-worst-paths-2x1.txt`` for the slot and
``s26-worst-paths.txt`` for the strip (``scripts/worst_paths.py``). Against the strip, on the paths whose length the pins' new places change: ``reg_addr`` to the
register port gains 0.75 ns of setup on the slot (+10.483 against +9.738 ns), ``adc_valid`` 1.07 ns
(+9.518 against +8.446 ns); the bound on ``rst_core_n`` in ``shift`` loses 0.72 ns (+1.964 against
+2.683 ns), its worst path now ending in ``u_gi_corr`` after 31 stages against 26 into
``u_freq_interp``; and the core reset's recovery loses 0.53 ns (+3.706 against +4.234 ns). Every
port budget counts from the clock's reference arrival, which differs between the blocks
(*Integration notes*, Release 1.5), so the figures compare the paths and not only the wires. The
core's worst setup path moved from the time filter to the continual-pilot unit (+1.050 against
+1.118 ns). The causes of each change were not traced further.

``runs/layout_2x1.png`` is the final stage's picture of the slot (S24 and S26 give the same),
scaled to 1,600 pixels wide with ImageMagick's ``convert -resize 1600x -strip``.

ci_15b, commit a2a816c
----------------------

``.ci/run`` with an empty HOME on a fresh clone of a2a816c passed in 1,019 s (17.0 min), beside
S26's strip sign-off; both layouts were placed, each with its early sign-off and floorplan check.

S27, commit a2a816c
-------------------

``signoff run --release -j 5`` for both configurations, side by side on S26's build from the same
checkout of a2a816c beside the locked limits; a2a816c already holds in ``runs/signoff.csv`` the
figures that S26 wrote, which equal S22's. Release 1.5 (``signoff/baradero_sce_2x1.toml``, output
``build/signoff/release_2x1``) gave SIGNOFF PASS in 46 minutes:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      12 of 12 items passed
    PASS  lvs          10 of 10 items passed
    PASS  clocks       28 of 28 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        18 of 18 items passed
    PASS  macros       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS baradero_sce_2x1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.4 (``signoff/baradero_sce.toml``, output ``build/signoff/release_strip``) gave SIGNOFF
PASS with 31 checks passed (not applicable: rebuilt, levels, faults) in 46 minutes, among them:

::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  clocks       28 of 28 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS baradero_sce: 31 passed; not applicable: rebuilt, levels, faults
