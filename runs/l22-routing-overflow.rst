L22: global-route overflow of the gated clock tree
==================================================

The global route of layout L21 (release 1.2, run S12) left 113 gcell edges over the router's
adjusted capacity by 117 tracks, against 28 in L20. L22 is the clock tree stage of L21 with the
wide routing rule taken off the core clock's nets below the trunk. On S12's placed layout its
global route leaves 47 edges, none of them at the taps' gate blocks. Detailed routing was not run.

Reproduction
------------

``make -f scripts/overflow.mk BUILD=FOLDER overflow-map`` runs the route stage's global routing and
its repair alone, with the stage's settings, and maps the overflowed edges. On S12's clock tree
database it ends as the route stage did, with an identical congestion report. The first global route
leaves 139 edges over by 150 tracks, and the route after repair, which the stage keeps, 113 edges
over by 117 tracks. The report lists 112 entries for the 113 edges: 88 horizontal and 24 vertical,
107 over by one track and 5 by two. The tree stage, rerun from S12's placed database with release
1.2's ``flow/cts.tcl`` and the flow's tree options, gave S12's tree summary and the same report.
Every trial below starts from that placed database.

Where the edges lie
-------------------

The edges form clusters of edges at most three gcells apart. "Wide" counts the edges through
which at least one net with a non-default rule runs.

.. list-table::
   :header-rows: 1

   * - Place
     - L21 edges
     - Wide
     - L22 edges
   * - beside taps 0, 4, 5 and 6 on the band's centre line (x 994 to 3533 um, y 559 to 704 um)
     - 56
     - 45
     - 4
   * - in front of ``u_state_mem1``'s pin edge (x 2919 to 3208 um, up to 100 um below it)
     - 24
     - 5
     - 11
   * - the time filter's logic beside ``u_state_mem4`` (x 3015 to 3174 um, y 448 to 614 um)
     - 20
     - 2
     - 16
   * - the rotator and Farrow logic between ``u_corr_mem0`` and ``u_corr_mem1`` (x 1221 to 1449 um)
     - 6
     - 0
     - 11
   * - elsewhere on the band
     - 6
     - 2
     - 5

The tap clusters hold the gates that the tree stage puts beside each tap, with their delay cells
and the first buffers of their trees. The cluster at tap 4 contains 10 unit gates, 24 gate copies,
73 clkbuf_2 delay cells and 35 tree buffers. Of the 177 wires through its 18 edges, 42 belong to
clock nets and 38 are wide. The cluster at tap 5 contains 20 unit gates, 3 copies and 23 delay
cells, and 32 wide wires run through 22 of its 26 edges. The nearest pin lies more than 700 um
from every cluster in both layouts, so the pin windows have no part in the overflow.

Cause
-----

The tree builder gives a non-default rule to the upper half of the levels of every tree that it
builds, unless told otherwise. Its rule keeps the default width and widens the spacing to 0.705 um
on met3 and 1.24 um on met4 against 0.3 um, so each such wire takes about two tracks. L20 had trees
below the eight taps only. L21 builds one for each of the 159 gates, and each starts beside its tap,
so 330 of the core clock's nets carried the rule, most of them leaving eight spots on the band.
insert_buffer also gave the trunk's own rule (twice the width, three times the spacing) to the 30
short nets that it split off the trunk for the delay cells ahead of the taps and feeds. With the
trunk's 9 nets and 14 of the other clocks, S12's tree database held 383 wide nets.

Fix
---

At the end of the tree stage, after the tree is built and timed, the rule is taken off every clock
net except the trunk's and the trees of ``clk_adc``, ``clk_reg`` and ``clk_sleep`` (commit c27b943,
``wide rule taken off 360 clock nets below the trunk``). The tree and its placement stay those of
S12 (the tree database of L22 has S12's cells, masters and positions), since the tree stage's
placement estimates do not see the rule. The core clock's nets below the trunk route at the default
width and spacing, as the leaf nets always did.

Trials
------

Figures at global route come from ``scripts/overflow.mk``, after the stage's repair. Clock figures
are the project's clock figures at ss on the global route's estimated parasitics (insertion and skew
of ``clk_core``), and setup and hold are the worst slacks over both corners.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Wide nets
     - Edges, first route / after repair
     - ``clk_core`` at ss (ns)
     - Setup / hold (ns)
   * - L21 as in S12
     - 383
     - 139 / 113
     - 3.362 / 0.442
     - +0.584 / +0.125
   * - gates, copies, feeds and delay cells padded by two sites
     - 383
     - 181 / 167
     - not read
     - +1.157 / +0.122
   * - tree builder told ``-apply_ndr none``
     - 39
     - 59 / 55
     - not read
     - +0.993 / +0.124
   * - tree builder told ``-apply_ndr root_only``
     - not read
     - 123 / 105
     - 3.471 / 0.573
     - +0.712 / +0.129
   * - ``none``, and the delay cells' nets taken off at the end
     - 9
     - 49 / 39
     - 3.365 / 0.443
     - +1.001 / +0.125
   * - L22, every clock net but the trunk's and the other clocks' taken off at the end
     - 23
     - 49 / 47
     - 3.373 / 0.452
     - +0.646 / +0.125

Padding made the gate blocks larger and raised the count. Taking the rule
off the delay cells' nets as each was inserted, and building the other clocks' trees in a call of
their own, both changed the tree (the latter to 3.338 ns and 0.378 ns at the tree stage, against
3.121 ns and 0.266 ns). Giving the trunk's rule to every upper net of the other clocks' trees left
64 edges.

The ``none`` variant with the delay cells' nets taken off has the fewest edges, but the other clocks
have no rule there and came out later at global route: ``clk_reg`` 1.633 ns against 1.570 ns,
``clk_sleep`` 2.219 ns against 2.150 ns at ss. L22 keeps their rule, and gives 1.569 ns and
2.159 ns. Between these two the core clock's nets are the same, so their 8 ps difference in
``clk_core`` is the route's own spread, and so is most of the difference in edges.

Clock figures
-------------

The tree stage's figures of L22 equal S12's: ``clk_core`` 3.121 ns and 0.266 ns at ss, 1.194 ns
and 0.173 ns at ff. At global route, L22 against L21:

.. list-table::
   :header-rows: 1

   * - Clock
     - L21 ss (ns)
     - L22 ss (ns)
     - L21 ff (ns)
     - L22 ff (ns)
   * - ``clk_core``
     - 3.362 / 0.442
     - 3.373 / 0.452
     - 1.297 / 0.255
     - 1.315 / 0.272
   * - ``clk_adc``
     - 1.031 / 0.013
     - 1.031 / 0.012
     - 0.441 / 0.010
     - 0.441 / 0.010
   * - ``clk_reg``
     - 1.570 / 0.105
     - 1.569 / 0.106
     - 0.694 / 0.119
     - 0.691 / 0.117
   * - ``clk_sleep``
     - 2.150 / 0.014
     - 2.159 / 0.017
     - 0.885 / 0.017
     - 0.887 / 0.015

The core clock's insertion rises by 11 ps at ss and 18 ps at ff, and its skew by 10 ps and 17 ps,
on the global route's estimate. L21 was 26 ps inside the 3.3 ns insertion that release 1.1 gives
the chip's owner, on the final stage's extraction, so the routed figure of L22 must be read before
the layout is taken.

What remains
------------

The 47 edges each lie one track over the adjusted capacity and carry signal nets, 2 of them one
wide net each. They lie where L16 to L19 had theirs: in front of ``u_state_mem1``'s pin edge,
among the time filter's logic beside ``u_state_mem4`` and among the rotator's and Farrow's logic,
on those units' own nets and on nets of repair and port buffers. Density screens against such clusters were tried in
runs R8 and R9 (record L17) and cost more wire than they freed. No fix of the placement was tried
here, because the spare cells of release 1.3 change it.

Not checked
-----------

Detailed routing, extraction and the sign-off were not run on L22, so its routed clock figures,
slacks and router markers are not known. The count moved by 8 between the last two trials, which
differ only in the 14 wide nets of the other clocks' trees, so counts that lie less than about ten
apart do not rank variants. The spare cells and frozen pins of release 1.3 were not in these runs.
The fix does not depend on them, but the 47 remaining edges will move with the new placement.

The picture below is ``map.png`` of ``make -f scripts/overflow.mk BUILD=FOLDER
BEFORE=S12_REPORT overflow-map`` on L22's tree database, with S12's congestion report as the
earlier one.

.. image:: l22-congestion.png
   :width: 800
   :alt: the core band between x 850 and 4050 um, with L21's overflowed edges in yellow and
         L22's in red, the clock gates and their cells in green
