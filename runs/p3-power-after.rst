P3: power with the clock gates of release 1.2
=============================================

The sign-off's power check alone (``signoff run --only power,slack,clocks,electrical``) on a
routed trial of layout L21, with the eight memory gates and the 104 register gates of commit 5c2a05b
and the clock tree trial with four feeds a tap (record L21). Its tree missed the clock limits and 60
gate clock pins broke the 0.5 ns slew limit at ss, so this is not a release figure; the split shows
where the power went. Release 1.1's figures are from its release run S10 (record P2).

=====================================  =============  ===============
Group (mW)                             Release 1.1    P3
=====================================  =============  ===============
Workload power (sign-off figure)       97.10          55.03
SRAM allowance (5 mW a macro)          40.00          40.00
Design's own share                     57.10          15.03
Macros' views                          16.72          0.77
Registers                              25.20          5.51
Clock gates (root and new)             0.02           0.62
Clock tree cells                       12.68          5.25
Other logic                            2.49           2.87
=====================================  =============  ===============

The sign-off's own groups for P3 are clock 5.68 mW, sequential 5.51 mW, combinational 3.07 mW and
macro 40.77 mW; the rows above sort ``power/instances.tsv`` by cell (clock gates apart, clock
buffers and inverters of the trees as tree cells).

By unit (registers, then gates), P3: correlator 0.23 and 0.12 mW (5.67 mW of registers before),
time filter 0.30 and 0.17 (3.96), pilot unit 0.16 and 0.12 (3.22), Farrow 1.12 and 0.04 (2.98),
interpolator 0.35 and 0.07 (2.96), sequencer 0.59 and 0.02 (1.41), rotator 0.20 and 0.04 (1.36),
equalizer 0.11 and 0.02 (0.87), lock 0.28 and 0.01 (0.60). The register interface (1.19 mW) and
the elastic buffer (0.96 mW) have no gates. The Farrow's power pipeline runs every cycle and stays
ungated.

The target of at most 70 mW is met with 15 mW to spare on this trial. The figure of the release
layout is to come from its release run.
