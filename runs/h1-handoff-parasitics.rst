H1: the hand-off parasitics against the sign-off's
===================================================

The chip's owner times the block with the hand-off SPEF, and the router's own extraction of a layout
had given about 10% more capacitance at ss than the open extractor that writes it (release 1.1's
views). Three extractions of release 1.2's final layout (run S12, layout L21, commit 4cd8000) were
compared at each corner: the hand-off SPEF, the sign-off's own SPEF from run S12, and the router's
extraction with the hand-off script's rules and cut resistances. The run used the S12 build folder
and commit 4a43bf4::

  make handoff-parasitics BUILD=/var/cache/baradero/release3_build/flow \
    HANDOFF=/var/cache/baradero/release3_build/handoff \
    SIGNOFF_PARASITICS=/var/cache/baradero/release3_build/signoff/baradero_sce/parasitics

``scripts/compare_spef.py`` sums every net's total capacitance, its ground and coupling parts (a
coupling capacitor counts at both of its nets, as in the totals) and every resistor. It then lists
the 36 nets on the stage pins of ``runs/s12-worst-paths.txt`` and the eight ``clk_core_trunk_*``
nets. Every net's total equals the sum of its capacitors in all three files.

Totals
------

The hand-off SPEF equals the sign-off's line for line at every corner, apart from its ``*DATE``
line, because both come from the same extractor, rules file, cut resistances and DEF. The router's
has eight nets more (``reg_wdata[31:24]``, about 0.1 fF each) and differs from the sign-off's by more
than 1% on 98.7% of the nets at ss::

  file          nets      C pF    ground  coupling    R kOhm  C common   ratio  nets >1%  sum off
  signoff      68803    481.63    291.08    190.55    6557.4    481.63  1.0000         0        0
  handoff      68803    481.63    291.08    190.55    6557.4    481.63  1.0000         0        0
  router       68811    528.62    365.48    163.14    6353.8    528.62  1.0976     67919        0

============  ====================  ====================  ============  ============
Corner        sign-off = hand-off   router                router C      router R
              C / R (pF / kOhm)     C / R (pF / kOhm)     against       against
============  ====================  ====================  ============  ============
ss_100C_1v60  481.63 / 6557.4       528.62 / 6353.8       +9.8%         -3.1%
tt_025C_1v80  442.88 / 5710.7       472.68 / 5559.4       +6.7%         -2.7%
ff_n40C_1v95  396.92 / 5113.5       419.41 / 4999.0       +5.7%         -2.2%
============  ====================  ====================  ============  ============

The router puts more into ground capacitance and less into coupling (ss: 365.5 against 291.1 pF
ground, 163.1 against 190.6 pF coupling).

Worst-path and trunk nets
-------------------------

On the 44 listed nets the router's sum is 6.8% above the sign-off's at ss, 1.6% at tt and 0.5% at ff.
Single nets range from 0.71 to 2.23 times the sign-off's value. In fF, sign-off and hand-off alike
against the router:

==========================  =============================  ===============  ===============
Net                         On                             ss_100C_1v60     ff_n40C_1v95
==========================  =============================  ===============  ===============
``u_farrow._03698_``        clk_core setup, ``fa_1`` SUM   3.15 / 3.66      2.59 / 2.88
``u_farrow._04332_``        clk_core setup, ``fa_1`` COUT  0.71 / 1.11      0.57 / 0.87
``net15220``                reset recovery, ``buf_4``      16.22 / 19.06    13.07 / 14.93
``net19161``                shift hold, ``buf_12``         92.75 / 70.95    85.05 / 60.34
``u_regs._0086_``           clk_reg setup, ``and3b_1``     7.73 / 8.95      6.07 / 6.84
``clk_core_trunk_0_0_out``  clock trunk                    232.20 / 254.36  197.85 / 204.60
``clk_core_trunk_0_3_out``  clock trunk                    216.33 / 251.32  180.09 / 195.76
==========================  =============================  ===============  ===============

Timing views
------------

The target also writes the timing view from the router's SPEF with ``flow/timing_view.tcl``, which
reports the flat worst slacks of its session (``func``, no input driving cell):

============  ======================  ======================
Corner        setup, hand-off/router  hold, hand-off/router
============  ======================  ======================
ss_100C_1v60  +0.867 / +0.546 ns      +0.587 / +0.601 ns
tt_025C_1v80  +4.480 / +4.459 ns      +0.234 / +0.238 ns
ff_n40C_1v95  +5.276 / +5.293 ns      +0.112 / +0.114 ns
============  ======================  ======================

Choice
------

The hand-off SPEF stays with the open extractor, because it is the sign-off's own parasitics. The
``handoff`` target is unchanged. The Liberty views read the hand-off SPEF of their corner, so they are
timed on the sign-off's parasitics too and do not change. The handed-over SPEF is not lighter than the
sign-off's, and a chip that times the block with it or with the Liberty views sees the wires that
the sign-off saw (worst setup slack at ss +0.867 ns in the view, +0.868 ns in S12).

The two extractors disagree by 6 to 10% and no third reference decides between them. If the router's
figures were nearer the silicon, the block's worst setup slack at ss would drop by 0.32 ns, to
+0.546 ns, and still be met.

Fault run
---------

``make handoff-parasitics-fault HANDOFF=/var/cache/baradero/release3_build/handoff`` feeds the
comparison two copies of the hand-off SPEF at ff, and passes because each fails::

  pass  compare_spef on a misspelt keyword: FAIL  build/checks/parasitics/faults/keyword.spef:599906: line not read: *CAPS
  pass  compare_spef on a missing worst-path net: FAIL  bad: no net u_farrow._03698_

Not compared
------------

Resistance was compared as totals only, and capacitance per net, not node by node or by coupling
partner. No extractor beyond these two was run. The final stage's own extraction at ss and ff
(``flow/final/parasitics``, which the project's clock check reads) comes from the router without
the cut resistances. It was read once at ss, where its capacitance equals the router's above
(528.62 pF) and its resistance is 6297.5 kOhm, so the clock check's figures rest on wires 9.8%
heavier than the sign-off's.
