S31 and S32: the release runs of release 1.7
============================================

S31 is a clean clone of 65e1ff1 beside the locked limits with ``build/`` linked to an empty folder,
which ran ``make signoff SIGNOFF_FLAGS=--record``. S32 is the slot's side of the same target rerun
in that clone after it was brought to dee9b29 (``make signoff-2x1 SIGNOFF_FLAGS=--record``).

S31, commit 65e1ff1
-------------------

The run rebuilt release 1.6's commit bc4ff44; both final DEFs had S28's SHA-256 (strip
``ba927708...``, slot ``5adf3755...``). Its steps' wall times:

======================================= =======
Step                                    Seconds
======================================= =======
release 1.6 rebuilt                         306
views                                         1
90 MHz bench model                          104
slot layout                                 312
strip layout                                337
slot hand-off views                         489
strip hand-off views                        503
slot signoff                               2380
strip signoff                              2381
strip checks                                 95
90 MHz bench                                 58
further benches                             153
90 MHz calibration                          534
90 MHz restart set                          121
strip hand-off check                        407
strip 75 MHz timing                         385
======================================= =======

``make signoff`` then exited with error 2, because the slot's sign-off failed. The strip's sign-off
(``signoff/baradero_sce.toml``, core at 11.111 ns):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       26 of 28 items passed
            fail slew/func/tt_025C_1v80: 167.25 ps (at most 150), u_equalizer.phase[1]$_DFF_PP0_/CLK; 1 of 7727 pins over
            fail slew/shift/tt_025C_1v80: 167.25 ps (at most 150), u_equalizer.phase[1]$_DFF_PP0_/CLK; 1 of 7727 pins over
    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_sample=4 bench_sample_latency_cycles=10 bench_cycles_per_carrier=4 synth_cells=51005 die_area_um2=6.2902e+06 core_area_um2=6.1771e+06 cell_area_um2=7.0271e+05 wire_length_um=2.6764e+06 power_mw=57.404 period_ns=11.111 setup_slack_ns=0.90148 hold_slack_ns=0.11878 timed_endpoints=47550 exceptions=38 excepted_endpoints=17392 max_delays_ns=88.455 die_aspect=2
    SIGNOFF FAIL baradero_sce_2x1 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
    make[1]: *** [Makefile:294: signoff-2x1] Error 1
    make[1]: Leaving directory '/work/s31'
    make[1]: *** Waiting for unfinished jobs....
    make[1]: Entering directory '/work/s31'
    signoff 1.6d: baradero_sce (block, sky130hd); logs in /var/cache/baradero/s31_build/signoff/baradero_sce
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  bench        18 of 18 items passed
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       28 of 28 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_sample=4 bench_sample_latency_cycles=10 bench_cycles_per_carrier=4 synth_cells=51005 die_area_um2=6.262e+06 core_area_um2=6.1282e+06 cell_area_um2=7.1456e+05 wire_length_um=2.7394e+06 power_mw=57.8 period_ns=11.111 setup_slack_ns=0.9982 hold_slack_ns=0.14676 timed_endpoints=47628 exceptions=38 excepted_endpoints=17392 max_delays_ns=88.455
    SIGNOFF PASS baradero_sce: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +0.998 ns (func, ss), hold +0.147 ns (ff), shift setup
+2.354 ns, power 57.80 mW (40.79 mW for the SRAMs), IR drop 0.73% (13.1 mV), 51,005 cells in the
synthesis netlist (50,334 logic cells), cell area 714,557 um2, wire length 2.739 m, clock slew at
the sinks 134.4 ps at tt, coverage 99.23% of lines and 92.26% of branches with the further benches
(98.2% and 91.1% by the locked bench alone), mutants 26 of 30 (25 by the locked bench alone) and 16
of 20. Survivors: 2, 25, 26 and 30 of the whole draw, 91 and 95 of the control draw.

The strip's side passed every step: floorplan check 34 with the utilization as its listed miss
(47.10%, 47.32% with the spare cells), spares, clocks (``clk_core`` 3.312 / 0.303 ns at ss, 1.203 /
0.133 ns at ff; ``clk_adc`` 1.421 / 0.067 ns at ss), scan, unknown outputs and supply sources, each
with its fault run; the 90 MHz bench (12 runs) and its fault run; the further benches then listed
(24 runs, three fault runs); the calibration bench (168 checks, worst wake error 21.52 samples at
262,144 sleep cycles); the restart set in two and four states (31 runs, 24 passed, the seven listed
4K misses, with release 1.6's figures); the hand-off check (169 lines, none failed); and the timing
group with the core at 13.333 ns (func setup +3.220 ns at ss). The strip's global route left 71
gcell edges over the adjusted capacity (75 tracks), all with free tracks; the router's rule check
found no marker.

The slot's sign-off failed its clock check on one item, the same pin in both modes:

::

    FAIL  clocks       26 of 28 items passed
            fail slew/func/tt_025C_1v80: 167.25 ps (at most 150), u_equalizer.phase[1]$_DFF_PP0_/CLK; 1 of 7727 pins over
            fail slew/shift/tt_025C_1v80: 167.25 ps (at most 150), u_equalizer.phase[1]$_DFF_PP0_/CLK; 1 of 7727 pins over

Read on the final layout with the sign-off's parasitics, the pin is the only load of
``clk_core_tap_6_out``: the tap, which the tree stage sizes for its latency on the placed estimate,
was a clkbuf_2 205 um from the register, with 0.277 ns at ss. The tree builder had left the tap's
span, which held one register, without a tree. Of the slot's taps only tap 7 also drives registers
bare (four equalizer registers 381 to 461 um away), as a clkbuf_8 with 0.211 ns at ss; none of the
strip's does. Commit dee9b29 gives the ECO stage the rule that such a tap takes at least clkbuf_8.
Rebuilt in the working tree at dee9b29, the strip's final DEF is S31's byte for byte
(``557704e5...``), and the slot's ECO replaced tap 6 alone and routed 56 nets anew (54 before).

S32, commit dee9b29
-------------------

The clone was brought to dee9b29 and ran ``make signoff-2x1 SIGNOFF_FLAGS=--record``: the slot's
layout from the tree stage on (295 s), its hand-off views (506 s) and the sign-off
(``signoff/baradero_sce_2x1.toml``, core at 11.111 ns):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  frozen       4 of 4 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        18 of 18 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  power        6 of 6 items passed
    PASS  clocks       28 of 28 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_sample=4 bench_sample_latency_cycles=10 bench_cycles_per_carrier=4 synth_cells=51005 die_area_um2=6.2902e+06 core_area_um2=6.1771e+06 cell_area_um2=7.0272e+05 wire_length_um=2.6764e+06 power_mw=57.41 period_ns=11.111 setup_slack_ns=0.90148 hold_slack_ns=0.11878 timed_endpoints=47550 exceptions=38 excepted_endpoints=17392 max_delays_ns=88.455 die_aspect=2
    SIGNOFF PASS baradero_sce_2x1: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +0.901 ns (func, ss), hold +0.119 ns (ff), shift setup
+1.868 ns, power 57.41 mW (40.79 mW for the SRAMs), IR drop 0.39% (6.9 mV), cell area 702,721 um2,
wire length 2.676 m, clock slew at the sinks 128.3 ps at tt, coverage 99.23% of lines and 92.35%
of branches (98.2% and 91.1% by the locked bench alone), mutants 26 of 30 (25 alone) and 16 of 20.
Survivors: 2, 25, 26 and 30 of the whole draw, 91, 95, 104 and 107 of the control draw. The ECO
stage replaced tap 6 by a clkbuf_8 and left setup +0.778 ns and hold +0.121 ns on its own
extraction; the global route left 12 gcell edges over the adjusted capacity (12 tracks), all with
free tracks, and the router's rule check found no marker.

The side then stopped in the project's checks: the spare check failed its register-group item
(group g204 40.5 um from the middle of the port's 24 read flops, 40 um allowed), a listed miss.
The remaining steps ran by hand on the same build and checkout, side by side, each with the
commands of ``make signoff-2x1``: ``make -k checks check-faults`` with the release run's clock
paths (floorplan 35, clocks 4 and 4, ``clk_core`` 3.042 / 0.283 ns and ``clk_adc`` 0.827 / 0.016 ns
at ss, scan 8 chains, unknown outputs 1, supply sources 2, every fault run failing its check), the
90 MHz bench on the hand-off netlist and in four states with their fault runs, the restart faults
at 90 MHz, the merged coverage (704 of 802 branch points by the locked bench, 713 with the 90 MHz
and unit benches) with its fault runs, the hand-off check (169 lines, none failed) and the timing
group at 13.333 ns (func setup +3.123 ns, hold +0.119 ns). ``runs/layout_2x1.png`` is the slot's
final stage, scaled to 1,600 pixels wide with ImageMagick's ``convert -resize 1600x -strip``.

ci_17
-----

``.ci/run`` with an empty environment and HOME on a fresh clone of dee9b29, beside S32's sign-off:
passed in 24.4 min, both blocks placed, the further benches (32 runs) and their fault runs in two
and four states.
