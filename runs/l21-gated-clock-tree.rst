L21: the core clock tree with the gates of release 1.2
======================================================

Release 1.2 clocks each macro through a gate enabled by its access, and 104 register groups of the
datapath units through gates of their own (RTL of commit 5c2a05b). Every gated branch adds the gate's
own delay, about 0.4 ns at ss for the sdlclkp_4, to the path of its registers, and the core clock of
release 1.1 already reached its latest pin after 3.115 ns of the 3.5 ns limit (S10). The trials
below change only the clock tree stage (``flow/cts.tcl``) on one placed layout. Their figures are
the stage's own estimates at ss after the taps are evened out, unless marked as routed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Gates in the tree
     - Gates
     - ``clk_core`` latest at ss
     - Note
   * - memory gates only, as sinks of the taps' trees
     - 8
     - 3.184 ns, skew 0.326 ns (routed)
     - power 81.3 mW (power check alone)
   * - correlator's 13 gates added, their trees built with the taps'
     - 21
     - 4.509 ns, skew 1.679 ns (routed)
     - the gated trees come after the gates
   * - all gates, one per tap, trees with the taps'
     - 165
     - 3.94 to 4.07 ns at the taps
     -
   * - all gates, one per tap, their trees first
     - 165
     - 3.61 to 3.75 ns
     - the taps' trees wait for the gated ones
   * - copies driving 24, 16 or 12 registers each without a tree
     - 482 to 930
     - 3.59 to 4.09 ns
     - slow edges (up to 0.5 ns) at the registers
   * - copies for clusters of up to 64 registers, on feed buffers beside the taps
     - 248
     - 3.45 to 3.64 ns
     - feeds with trees; 2 or 4 feeds a tap without trees: 3.53 ns
   * - the same with 4 feeds a tap
     - 248
     - 3.388 ns, skew 0.616 ns; routed 3.708 ns, skew 0.825 ns
     - 60 slew or capacitance misses after the ECO stage
   * - one copy for each tap, beside its tap, on a feed beside the tap
     - 165
     - 3.24 to 3.39 ns at the taps and feeds; routed 3.389 ns, skew 0.847 ns
     - gates on one feed differ by their trees' depths
   * - the same, with clkbuf_2 delay cells ahead of each early gate (commit 6058a5e)
     - 165
     - 3.341 ns, skew 0.364 ns; routed 3.445 ns, skew 0.442 ns
     - setup +0.747 ns, hold +0.138 ns, no slew or capacitance miss after the ECO stage
   * - one feed for both taps of a second-level node, beside the node, driven from the first level
     - 165
     - 3.143 ns, skew 0.291 ns; routed 3.585 ns, skew 0.627 ns
     - each feed drove 69 gates, 0.36 pF behind a repeater; 70 slew or capacitance misses
   * - one feed for each tap, beside its node, driven from the first level
     - 165
     - 3.152 ns, skew 0.283 ns; routed 3.280 ns, skew 0.387 ns
     - the sign-off's clock check failed: two copies drove one far register each without a tree,
       234 ps of clock slew at tt against 150
   * - the same, with a tree on every copy
     - 165
     - routed 3.316 ns, skew 0.333 ns
     - gated branches 20 to 40 ps later routed than estimated
   * - the same, a gate's parts of fewer than four registers joined to its nearest larger part,
       branches evened out to 40 ps below the latest
     - 159
     - 3.287 ns at the latest tap; routed 3.274 ns, skew 0.321 ns
     - chosen: layout L21, hold +0.122 ns, no slew or capacitance miss, no router marker

The cause of the late gated registers is where the gate stands. A gate inside a tap's tree adds its
delay to a branch that the tree builder then matches by delaying every free register of that tap.
A gate at the centre of a small cluster needs the clock brought to it across the tap's span, and a
feed that drives such gates without a tree is slow once routed. A gate beside its tap, whose own
tree covers the tap's span, comes after the node, the feed and the gate, one stage more than a free
register after the node and the tap buffer. Driving the feeds from the trunk's first level, beside
the second-level node, takes that stage out, and one feed for each tap keeps each feed's load at the
gates of one tap.

Layout L21 (commit 4cd8000) meets the specification's limits of 3.5 ns and 0.6 ns on the core clock
at ss and, by 26 ps, the 3.3 ns of insertion that release 1.1 gives the chip's owner (the project's
clock check on the final stage's extraction). Its global route leaves 113 gcell edges over the
router's adjusted capacity by 117 tracks, all with free tracks, against 28 in L20; detailed routing
has no marker. The release runs give the sign-off's figures of this layout.

.. image:: l21-layout.png
   :width: 640
   :alt: layout L21
