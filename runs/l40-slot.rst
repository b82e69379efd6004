L40 to L48: the 2:1 slot
========================

Release 1.5 lays release 1.4's RTL out for a 2:1 slot between the same neighbours. Runs L40 to L48
built the slot with ``OUTLINE=2x1`` (``flow/outline_2x1.tcl``) in build folders of their own, from
the same synthesis netlist as the strip.

Floorplan and pins
------------------

The first floorplan (L40, commit 296055d) sized the core by the strip's rule, 46% of the netlist's
cells, taps and macros, and gave 644 rows: a core of 3,526.36 x 1,751.68 um in a die of 3,546.88 x
1,773.44 um (6.290 mm2, aspect 2.000). Cells, taps and macros fill 45.9% of the core, 46.7% with the
scan flops and 47.1% with the spare cells. The macro columns stand in the middle of the core, so the
west and east end zones are 237.4 and 236.0 um wide, and the band between the macro rows is
918.6 um high.

The pins were derived from the columns: each interface keeps the strip's side, order and spacing,
centred in its zone (samples west of ``u_corr_mem0``, carriers in the 160 um gap, ``clk_core`` in
the 100 um gap, the demapper's bus in the east zone, the ADC and register port at the band's
height). East-edge pins first came out 0.28 um short of the die edge, because the script took the
die's east edge from the core margin instead of the die, which is 0.28 um wider than whole sites
fill; the floorplan check saw it ("clk_reg inside"), and the pins were placed again from the die.
The accepted floorplan's pins were then written to ``flow/pins_2x1.txt`` by ``make pin-file``; the
floorplan from that file is byte for byte the one from the derived pins.

The strip built from the same commit gives release 1.4's floorplan, placed and final DEFs byte for
byte (final DEF SHA-256 6d6de81a3c3ee49cfbbf132aba75e529995cd32dee48373409101210f203ecdb, as S20's).

Placement
---------

At a target density of 0.60 the placer packs the logic into the middle 2.2 mm of the band in two
rows of units, and the band's east part and the end zones keep little more than the port buffers
(``scripts/unit_places.py``, L46's placed DEF, middle and 80% box of each unit's cells):

.. code-block:: text

    unit              cells  area um2  middle x, y (um)  80% of cells in x        and y
    u_farrow           8477     85875         1027, 694      835 to  1345   552 to  808
    u_time_filter      7897     77484         2147, 726     1948 to  2319   593 to  968
    u_cpilot           7328     71834        2127, 1121     1892 to  2345   998 to 1232
    u_gi_corr          7141     91423        1264, 1159      961 to  1435   993 to 1270
    u_rotator          5251     46580         864, 1017      702 to  1533   936 to 1132
    u_freq_interp      4005     49347         2528, 675     2397 to  2638   566 to  816
    u_sequencer        3320     33481         1717, 740     1576 to  1813   631 to  952
    u_equalizer        2265     22309         2761, 598     2694 to  3324   481 to  713
    u_regs             2183     31775         1800, 887     1577 to  1898   661 to 1009
    u_adc_fifo         1467     22239          661, 756      572 to   742   680 to  838
    u_lock             1250     12262        1547, 1023     1459 to  1622   963 to 1072

The correlator, continual-pilot unit, rotator and lock detector take the band's north half, next to
the north macros and the FFT pins; the Farrow, time filter, frequency interpolator, sequencer and
equalizer the south half. On the strip the same units lay in one row along a 396 um band. Cell area
by 100 um strip along x peaks at 43,100 um2 (47% of a 919 um strip) at x = 1,000 to 1,100 um and
stays above 17,000 um2 from x = 600 to 2,900 um; east of x = 2,900 um and in the end zones it falls
under 2,500 um2. The logic therefore stands at about the target density inside the two rows, and
the register port's read flops lie at (1,937, 845) um, 1.6 mm from the register pins on the east
edge.

The adc domain's reset synchronizers (``u_rst_adc``, ``u_adc_fifo.u_wr_rst``) were placed 1.3 to
1.4 mm east of the elastic buffer in L40's first placement (x = 1,935 to 2,094 um), pulled by their
core-side reset terms. The placement stage now moves an adc flop more than 500 um from the domain's
middle there, with the one cell that it drives (six cells in L40), before repair, which buffers the
long reset wire; the tree stage moves nothing. The adc tree's insertion fell from 1.344 ns on the
strip (L34's final stage) to 0.847 ns on the slot (L46, clock check on the extracted layout).

Path classes at placement (L40, ``make path-classes``) kept every ``func`` class met, the worst the
time filter's own paths at +0.115 ns and the first port class ``fft_car_last`` to the continual-pilot
unit at +0.299 ns. In ``shift``, ``rst_core_n`` (east edge) to the rotator read -0.142 ns with ideal
clocks, which the propagated clock of the tree closes (+0.099 ns hold and no setup miss after
the tree in every later run).

Global route
------------

L40 routed globally with 10 gcell edges over the router's adjusted capacity by one track each, in
nine clusters of dense logic, four of them within 20 um of the band's centre line where the core
clock's trunk runs on its wide rule, the others in the rotator's and time filter's logic. Three
attempts followed, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over
     - Route setup (ns)
     - clk_core at route (ns)
     - Taken
   * - L40
     - none (density 0.60)
     - 10
     - +0.576
     - 3.276
     -
   * - L41
     - target density 0.50 for the whole slot
     - 2
     - +0.347
     - 3.469
     - no: 0.19 ns more insertion, 0.23 ns less setup slack
   * - L42
     - density screen of 50% within 30 um of the band's centre line, global placement only
     - 6
     - +0.412
     - 3.224
     - yes
   * - L43
     - L42 and a 50% screen over the time filter's spot (x 1,940 to 2,060, y 660 to 750 um)
     - 40
     - not routed
     -
     - no: the logic moved into its neighbours

L42's six edges lay in the time filter's logic (five vertical edges at x 1,967 to 2,036 um, y 697 to
711 um, among its bank multiplexers and repair buffers) and in the rotator (one). Later changes
that touched no congestion setting moved the time filter's cells again: L46 left one edge over the
adjusted capacity, L47 six, L48 23 and L49, the release layout, nine, each by one or two tracks and
in the same logic. The figure thus follows small changes of placement more than any remedy tried,
and it is listed with this cause. The router counts an edge over when the global routes through it need more
tracks than its adjusted capacity, which is the layer's tracks less the share that the layer
adjustments hold back (45% on met1, 35% on met2, 10% on met3 and met4) for the detailed router's
pin access. "All have free tracks" means that no such edge needs more than the layer's real tracks,
so the detailed router finds room, and every run's detailed route ended with no violation.

Clock tree
----------

The core clock enters at x = 1,823.9 um, in the 100 um gap, and climbs 886 um to the root gate on
the band's centre line (625 um on the strip). The trunk's eight taps split the gated sinks' span
(x = 407 to 3,392 um, against 786 to 4,249 um on the strip) into equal parts. On the clock check's
estimate (the tree stage's DEF with the platform's wire RC, record C1) L42's core clock reached its
latest pin at 3.547 ns, through a clkinv_8 at the pin that drove the climb with a 0.395 ns slew; two
clkinv_16 (L44, tree stage alone on L42's placement) brought that to 3.475 ns.

The release run's clock check reads the final layout with the sign-off's extracted parasitics
(record C1). On L46's final layout with the flow's own extraction it read 3.368 ns at ss, 20 ps
above the tree stage's latest pin (3.348 ns), so the slot's tree stage foresees the check's figure
with an allowance of 0.05 ns and stops above 3.5 ns. L46's free-running flops ended 0.15 ns past the
gated mean, a whole 0.55 ns delay cell being the finest step; their chain now stops short of the
mean with the coarse cell and closes the rest with clkbuf_2 (L47).

L48's tree stage came to 3.441 ns and its final layout to 3.515 ns in the check on the flow's
extraction, over the limit. Its west tap was the latest by 0.16 ns before the taps were evened out:
it sits behind a first-level repeater, and its tree of 51 sinks also reaches the delay line's two
memory gates, 500 um north and south of the band's centre, in three levels and 3,225 um of wire
(latency 0.92 to 1.04 ns, against 0.54 to 0.67 ns below its neighbour). The first-level branches
reach 1,044 and 1,195 um on the slot (1,264 and 1,334 um on the strip, whose halfway repeaters
record L23 added). Without them (L49, the tree stage alone on L48's placement) the west tap came
0.22 ns earlier, the stage's latest pin fell to 3.198 ns, and the final layout read 3.240 ns with
0.305 ns of skew at ss; the far first-level nodes see 0.31 and 0.38 ns of routed slew at ss, under
the ECO stage's 0.45 ns bound, and the ECO stage added no clock repeater.

Spare groups
------------

The band's rows follow from an 80 um row reach (six rows on a 919 um band, three on the strip's
396 um), and the columns keep each row span's corner within 100 um of its group (28 columns; the
strip keeps its 30). With 36 groups in the channels' columns and the register-port and trunk
groups, the slot has 206 groups and 2,060 cells (1,280 on the strip), 0.4 points of the core. The two
special groups were placed from L45, a placement without them: the register port's read flops'
middle at (1,937, 845) um, the lock detector's cells in the root's column at y = 1,030 to 1,100 um.
The first places, taken from L40's placement before the trunk screen, left the read flops 47 to
97 um from their group in L41 and L42, over the 40 um that the spare check allows. In L47 the
register group stood just south-west of the middle, as on the strip (1,918, 829 um), and the flops
moved east around it to 51.5 um; at the middle itself (L48) they lie 11.1 um from it.

Not checked here
----------------

The clock check on the sign-off's extraction, the hand-off views and the project's checks on the
final layout ran in the release runs (record S22 to S25), not on these trial layouts. L41 to L45 were not
taken to a final layout.
