L17 to L19: clock margin, end zones and routing overflow
========================================================

Runs R1 to R9, E1, X1 to X3, Z2 and Z3 were made on the frozen outline and RTL, each from the
synthesis and floorplan of L16. R1 to R5, R8 and the X, T and V trials ran intermediate forms of the
clock-tree and placement scripts that were not committed; R6 is the clock tree of commit 3c478e3, Z2 the placement
of commit 660ab7f and R9 that of commit 2170b3b. Figures are from the flow's own reports: routed runs at the final
stage on the flow's extraction (maximum rules at ss, minimum at ff), probe runs from a global route
of the clock-tree database with ``estimate_parasitics -global_routing``. Insertion delay and skew
are taken over every register and macro clock pin of the clock, the free-running flops included.
"GR" is the global router's total congestion count, which counts gcell edges over its adjusted
capacity. L17 is R6 rebuilt by ``make finish`` from committed files (byte-identical DEF), and L19
the final layout, described at the end.

Core clock insertion
--------------------

In L16 the gate drove two clkbuf_16 at the root, each driving both level-2 branches of its half
(about 1.8 mm of wire, 0.4 pF). Their far ends reached 0.50 to 0.52 ns of slew after extraction,
so the ECO stage put a repeater on each, which cost 0.31 ns and left 47 ps under 3.5 ns. The
trunk's loads, not its resistance, set that slew: a buf_16 in place of the clkbuf_16 on the routed
L16 moved neither the slew nor the insertion (3.147 against 3.155 ns before the repeaters), and a
trunk rule at three times the spacing left both slews over 0.45 ns (R1).

The change that worked gives each level-2 branch a root buffer of its own (R2) and puts each level-2
node at its child tap nearer the root instead of between its two taps (R5). The second step
shortens the root buffer's run by a sixteenth of the band without lengthening the node's own net,
which spans the same two taps either way. No trunk net then reaches 0.45 ns and the ECO stage adds
no repeater. The tree builder's sink slew aim went from 0.22 to 0.3 ns (R3), which removed 33 ps
below the taps. The clock's climb from the pin to the root gate had been a small tree of
the tree builder's, which took two levels in L16 and up to five where the placer had put the
free-running flops far from the gate (Z1, stopped at global route). It is now a fixed inverter pair, with
those flops beside the gate (R6).


.. list-table::
   :header-rows: 1
   :widths: 30 16 16 10 10 10

   * - Run
     - Insertion / skew at ss (ns)
     - Insertion / skew at ff (ns)
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Trunk repeaters
   * - L16
     - 3.453 / 0.261
     - 1.255 / 0.140
     - +0.940
     - +0.159
     - 2
   * - R1: trunk rule at 3x spacing, level rows
     - 3.554 / 0.337
     - 1.307 / 0.184
     - +1.160
     - +0.150
     - 2
   * - R2: one root buffer per level-2 branch
     - 3.391 / 0.509
     - 1.250 / 0.179
     - +0.724
     - +0.150
     - 2
   * - R3: R2 with a 0.3 ns sink slew aim
     - 3.358 / 0.471
     - 1.236 / 0.167
     - +0.984
     - +0.149
     - 2
   * - R4: R2 with sink clusters of 40
     - 3.396 / 0.601
     - 1.246 / 0.229
     - +0.222
     - +0.156
     - 2
   * - R5: R3 with each node at its inner child
     - 2.964 / 0.230
     - 1.089 / 0.130
     - +0.187
     - +0.144
     - 0
   * - R6: R5 with the inverter pair at the root
     - 3.049 / 0.211
     - 1.120 / 0.128
     - +1.137
     - +0.143
     - 0

R6 is kept: 3.049 ns at ss, 0.45 ns under the 3.5 ns limit and 0.25 ns under the 3.3 ns aim, with
0.211 ns of skew over all 6,735 pins and hold still met at ff. It is 85 ps later than R5 but its
root stage no longer depends on where the placer puts the free-running flops. The setup spread
between R2 to R6 (+0.19 to +1.16 ns) comes from one long path of the time filter
(``stage_valid`` to ``product_sin``) that repair closes by different margins from run to run; its
launch and capture clocks differ by under 0.05 ns in each. Three further trials are not kept: an
inverter trunk (clkinv_16 at every level) on L16's placement (V3) was 0.29 ns later than L16's
trunk at the probe (3.543 against 3.249 ns), because the root gate's input load and the level-1
runs slowed it; a level of its own at each half's centre (T3) was 0.50 ns later; and moving the free-running flops alone to the
root without the inverter pair (T2) let the tree builder choose two buffers there, 0.17 ns slower
than L16's two inverters.

The sign-off run S5 on L17 failed its clock check on sink slew: at tt 572 of 7,521 clock pins were
over 150 ps (178.62 ps at worst), which the 0.3 ns aim at ss had allowed. The aim went back to
0.22 ns, at the cost of R3's 33 ps.

End zones
---------

The plan puts the elastic buffer at the west edge and the register file at the east edge. Trial Z2
(commit 660ab7f) fenced the adc-side flops of the elastic buffer, the logic in front of their data
pins and the adc reset synchronizer (926 cells found from ``clk_adc``) against the adc pins, and the
register side of the register file (1,116 cells from ``clk_reg``) against the register port, each in
a fence as wide as its cells need at 50% density (85.6 and 78.2 um) over the band's height. Without
more, the Farrow and rotator followed the elastic buffer into the west end (E1) and the core clock's
sinks then began at x = 115 um instead of 751, which put 2.4 mm of trunk west of the root; a
density screen of 5% over the rest of the west end to x = 650 um kept them within reach (Z2). With
the adc fence alone and the screen (Z3), global routing left 118.


.. list-table::
   :header-rows: 1

   * - Run
     - clk_core at ss (ns)
     - clk_adc at ss (ns)
     - clk_reg at ss (ns)
     - Setup at ss (ns)
     - Wire length (m)
     - GR
   * - R6 (no zones)
     - 3.049
     - 1.043
     - 1.792
     - +1.137
     - 2.446
     - 20
   * - E1 and X3 (probe)
     - 3.720
     - 0.858
     - 0.898
     - +0.345
     - not routed
     - 41
   * - Z2
     - 3.419
     - 0.869
     - 0.950
     - +0.364
     - 2.772
     - 88
   * - Z3
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - 118

The zones halve the register clock's insertion and shorten the adc clock's, but cost 13% more wire,
four times the overflow and 0.37 ns of core clock insertion. The register side's cells load a
configuration bus that fans out to every unit's copy along the band, and from the east edge each of
those nets crosses the whole band. The layout without zones is kept; the physical design document
states which units lie where.

Global-route overflow
---------------------

L16's 19 edges lay in two clusters of gcells, each about 40 um across, and a few single gcells: the
rotator's logic under ``u_corr_mem0`` near (1080, 745) um and the time filter's beside the south
macro ``u_state_mem4`` near (2950, 550) um, both vertical, and single horizontal edges on the band's
centre line, where the trunk's wide wires took part of the gcell row's tracks. R6's route has the
same two clusters (16 gcells in the report, GR 20) and one gcell left on the centre line. Each edge is one wire over the adjusted capacity, none is over
the real tracks, and detailed routing is clean.

Two ways to spread the clusters were tried. R8 ran a global route after the timing-driven placement,
screened each gcell over capacity with a 20 um margin at 40% density and placed again: the trial
route found 331 such gcells before repair and legalization, the screens spread far more logic than
the clusters hold, and the route ended at GR 36 with 6% more wire. R9 did the same after
legalization (15 gcells found, 10 um margin) and ended at GR 31 with 4% more wire (commit 2170b3b).
The placer's routability mode changed nothing (E1 against E2, identical placements), since the
block's mean routing demand is 14% of capacity. Neither is kept. The last edges stand because the placer puts each cluster's cells at the
target density near their macro pins, and any screen wide enough to spread them lengthens the
surrounding wires by more than it frees; "no overflow before detailed routing" is not met in the
strict sense and stays listed, with detailed routing clean and no edge over the real tracks.


.. list-table::
   :header-rows: 1

   * - Run
     - GR
     - Wire length (m)
     - Setup at ss (ns)
   * - R6
     - 20
     - 2.446
     - +1.137
   * - R8
     - 36
     - 2.585
     - not finished
   * - R9
     - 31
     - 2.548
     - not finished

L18 and L19
-----------

L18 took the correlator fix of the restart band (one line of RTL, see the verification plan) and the
0.22 ns sink slew aim. Its time filter path from ``stage_valid`` to ``sin_value`` came out of routing
at +0.059 ns at ss in the flow's extraction, a path of 12.2 ns of logic whose slack had ranged from
+0.19 to +1.16 ns between R2 and R6. Repair now keeps 0.3 ns of setup slack in hand at the clock
tree, global route and ECO stages, and the ECO stage runs a round below it (L19).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at ss (ns)
     - Hold at ff (ns)
     - clk_core insertion / skew at ss (ns)
     - clk_adc / clk_reg at ss (ns)
     - GR
   * - L18
     - +0.059
     - +0.157
     - 3.123 / 0.212
     - 0.851 / 1.615
     - 35
   * - L19
     - +0.919
     - +0.153
     - 3.115 / 0.216
     - 0.856 / 1.614
     - 41

L19's global route has 28 gcells in the congestion report, each one wire over the adjusted capacity:
24 between x = 2,590 and 3,210 um, 14 of them within 95 um of the north macros' pin edge and ten
within 130 um of the south macros' pin edge, mostly on the nets of repair buffers and of the common
pilot unit, three among the Farrow's logic near x = 900 um and one near x = 3,600 um. The changed
netlist was placed anew, and its route had 35 before the setup margin (L18) against R6's 20.
Detailed routing is clean and no edge is over the real tracks. L19 is the layout of the
release run.
