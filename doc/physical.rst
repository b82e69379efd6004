Physical design
===============

The block is laid out flat in sky130 with the sky130_fd_sc_hd cells and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. The flow is a set of Tcl scripts under ``flow/``, in
OpenROAD's commands, run stage by stage by ``make``. Each stage saves its database and DEF under
``build/flow/STAGE/`` and runs again only when the content of one of its inputs changes. The tools
that run each stage are listed in ``tools/README.rst``.

The same RTL is laid out for two outlines, chosen by ``OUTLINE``: ``strip``, the 4:1 block of
releases 1.2 to 1.4 and 1.6 (the default), and ``2x1``, the 2:1 slot of releases 1.5 and 1.6
(section The 2:1 slot).
Each outline has its own settings file (``flow/outline_strip.tcl``, ``flow/outline_2x1.tcl``),
sourced at the end of ``flow/settings.tcl``, and its own build folders (``build/flow``,
``build/flow_2x1``). What follows from the outline, the macros' LEF and the data flow (macro
columns, zones, band, pin zones, spare rows and columns, trunk span, supply straps) is derived by
query in the scripts and in the project's own checks. What was chosen or frozen for one outline
stays in its settings: the strip's row count, pin file, first macro column at 900 um, its 30 spare
columns and its two placed spare groups. Sections up to Scan describe the strip.

Outline
-------

The outline is a rectangle of exactly 4:1, long sides north and south. The core was sized at RTL
freeze so that standard cells, tap cells and the eight macros fill 46% of it. Tap cells take one
0.46 um site in every 28 um of row, 1.6% of the core. With 0.475 mm2 of cells and 2.276 mm2 of
macros the core needs 6.12 mm2, and whole rows and sites inside margins of 10.88 um (four rows)
north and south and 10.12 um (22 met4 tracks) east and west give:

=================== ==================================
Item                Size
=================== ==================================
die                 5004.80 x 1251.20 um (6.262 mm2)
core                4984.56 x 1229.44 um (452 rows)
macro               683.10 x 416.54 um
middle band         396.36 um high
=================== ==================================

The outline is frozen at this row count (``frozen_rows`` in ``flow/settings.tcl``). Before the scan
swap the cells, taps and macros fill 45.9% of the core, and 46.7% with the scan flops.

Macros and zones
----------------

The macros sit flush with the north and south core edges, so no short row lies beside them, and face
each other across the middle band. The north row is placed R0 and the south row MX, which turns each
macro's pin edge towards the band. The address, clock and control pins (``addr0[8:2]``, ``clk0``,
``csb0``, ``web0``) lie on the macro's west edge up to 185 um from that edge, so every macro has a
routed channel on its west side. Distances are from the core's west edge and are rounded; the
scripts put each column on the site grid.

=================== ================================================= ===============================
x (um)              Contents                                          Pins
=================== ================================================= ===============================
0 to 900            elastic buffer, Farrow interpolator, rotator      ADC on the west edge, samples
                    near the band                                     to the FFT on the north edge
                                                                      near x = 700
900 to 1583.1       ``u_corr_mem0`` (north), ``u_corr_mem1`` (south)
1583.1 to 1743.1    160 um channel                                    carriers from the FFT on the
                                                                      north edge
1743.1 to 2426.2    ``u_state_mem0``, ``u_state_mem3``
2426.2 to 2526.2    100 um channel                                    ``clk_core`` on the south edge
2526.2 to 3209.3    ``u_state_mem1``, ``u_state_mem4``
3209.3 to 3269.3    60 um channel
3269.3 to 3952.4    ``u_state_mem2``, ``u_state_mem5``
3952.4 to 4995.1    equalizer, sequencer, register file               demapper on the south edge
                                                                      near x = 4050; register port,
                                                                      control and test on the east
                                                                      edge
=================== ================================================= ===============================

The average density outside the macros is about 13%, so placement runs at a target density of 0.60
and keeps the logic compact near the band. Soft blockages keep cells out of the end-zone corners and
out of each channel beyond 200 um from the band, with a 62 um opening in front of every macro pin
that lies further in (the west-edge address and control pins and the port-1 tie pins on the east
edges). Macro columns start on the site grid and each channel is rounded up to whole sites, so the
channels are 160.08, 100.28 and 60.26 um wide. During global placement only, a density screen of 50%
reaches 30 um in front of every macro's pin edge, because the capture flops and bank multiplexers
packed there at full density had overflowed the global router's capacity at ``u_state_mem4``.

The placer packs the units along the band between the macros, from x = 751 um to 4280 um, rather
than into the end zones. The end zones therefore hold little logic beyond the pins, and the
elastic buffer and register file lie with the rest of the logic. Fencing the adc side of the
elastic buffer against the adc pins and the register side of the register file against the register
port, as the plan's zone table has it, halved the register clock's insertion but lengthened the
wires by 13%, left four times the global-route overflow and added 0.37 ns to the core clock's
insertion, because the register side's configuration bus reaches every unit along the band and the
Farrow and rotator then followed the elastic buffer west of the core clock's reach (runs Z2 and E1).
The zone table is therefore met for the pins and macros only. The global route of the final layout
(L19, whose route stage L20 keeps) leaves 28 gcells one wire over the router's adjusted capacity, 24 of them between x = 2,590
and 3,210 um near the pin edges of ``u_state_mem1`` and ``u_state_mem4``. None is over the real
tracks and detailed routing is clean. Screens over such spots lengthened the wires more than they
relieved them (runs R8 and R9).

Pins
----

Pins lie by side from the data flow, on met3 (east and west edges) and met2 (north and south
edges). The demapper pins start 20 um east of the last south macro, near x = 4050 um. ``clk_core``
enters on met4 in the 100 um channel south of the band's centre. From release 1.2 on the pins are
frozen: the floorplan places and fixes each one at the shape that release 1.2's LEF gives it, from
the pin file ``flow/pins.txt`` (*Integration notes*, Frozen pins). The pin script stops when a port
has no line in the file or a line names no port.

The FFT carrier inputs on the north edge lie above the carrier path's inputs, up to 445 um away. An
input port whose net reaches a gate more than 100 um from its pin gets a buf_4 beside the pin in the
ECO stage (28 FFT carrier inputs and ``rst_core_n`` in L20). The Liberty views hold a port net as a
single pin capacitance, so without the buffer the wire's resistance between the chip's driver and
the first gate was lost from the view. On L19 the view's hold arc at ``fft_car_i[14]`` read 18.2 ps
more slack than flat timing at ss for that reason (record L20).

Power grid
----------

The grid has met1 rails under the cell rows, met4 straps 1.6 um wide at a 40.48 um pitch, and met5
straps 3.2 um wide at a 102 um pitch running east to west across the whole die. The met5 straps lie
on the chip grid's tracks, VSS at y = 25.5 + 102 n um and VDD at y = 76.5 + 102 n um from the die's
south edge, and they are the block's supply pins. The chip grid must use the same tracks, pitch and
width. The SRAM's supply shapes are fenced on met3 and met4 by its own obstructions and can only be
reached by via4 from met5. Every supply column of every macro takes four via4 from the met5 straps,
and the power-grid script stops the flow if any column takes fewer than two. No signal uses met5.

The static IR-drop limit is 3% of 1.8 V (54 mV) on each rail, with 5 mW for each active macro.

Clock trees
-----------

The core clock enters at the south edge in the 100 um channel. An inverter pair of its own takes it
to the root gate (``u_core_gate``, sky130_fd_sc_hd__sdlclkp_4) on the band's centre line, with the
five free-running flops ahead of the gate standing beside it. The gate drives four clkbuf_16 side by
side at the root, one for each branch of the trunk's second level, and each branch node stands at
its child tap nearer the root. A first-level branch longer than 700 um, which the two far ones are,
gets a clkbuf_16 halfway in the row of its level, so that no trunk slew comes near the 0.5 ns limit
after routing (record L23). The taps split the core clock's sinks
into equal spans along the band, and the tree builder builds the leaves below each tap alone, with
a sink slew aim of 0.22 ns. Taps that come out early get a weaker tap buffer or clkbuf_2 delay cells
ahead of them. The trunk nets run on met3 and met4 at twice the width and three times the spacing,
and each trunk level keeps a row of gcells of its own. Below the trunk the core clock's nets route
with the default rule, which the tree builder would otherwise give to the upper half of every gate's
tree (record L22). The free-running flops take their clock
through a chain of delay buffers sized to the gated sinks' mean arrival, so that they stay near the
rest of the domain. The core reset synchronizer ``u_rst_core`` is a sink of the gated tree. The adc,
reg and sleep clocks get trees of their own from the tree builder.

Before the trees are built, an adc flop that placement left more than 1 mm from the adc logic is
moved there with the one cell behind it, so that the adc tree stays in the west. A flop whose reset
is driven from that far away stays where placement put it. In the first 90 MHz layout (L24) the
write side's reset synchronizers had been placed beside the core side's, and the move took them
west without the reset gate that they share with the read side, so the shift-mode path from
``rst_adc_n`` crossed the die three times and missed its 10 ns bound by 3.2 ns on 474 endpoints.
With the rule no flop moves, the path crosses the die once, and the adc tree reaches the
synchronizers where they stand (record L24).

Release 1.2 adds 104 register gates inside the units and one gate in front of each macro's clock.
A memory gate drives its macro's clock pin alone, stands 8 um west of that pin and is a sink of
its tap's tree, which reaches it early by the gate's own delay. A register gate is copied once for each further tap under which its
registers lie (159 gates and copies), and every copy stands beside its tap on the band, where its
own tree to its registers starts. The gates of each tap hang on a feed buffer of their
own beside the tap's second-level trunk node, driven from the first level as the node is, so that a
gated branch takes the place of the node and tap buffers rather than adding a level. The gates' trees are built first, then
the taps' trees, and taps, feeds and gates are evened out with up to six clkbuf_2 ahead of an early
one. Hung inside the taps' trees, or at the centres of small clusters of their registers, the gates
came out 0.2 to 0.5 ns later than the free registers at ss, a feed beside each tap 0.17 ns later
once routed, and one feed for both taps of a node drove 0.36 pF (record L21).

The farthest sink lies about 3.1 mm (manhattan) from the root. At ss the core clock of L21 reaches
its latest pin after 3.280 ns with 0.387 ns of skew, against the 3.5 ns and 0.6 ns limits (L20:
3.115 ns, with about 0.9 ns to the root gate's output, 1.2 to 1.6 ns through the trunk and taps with
their balancing delays, and 0.5 to 1.0 ns below the taps). The figures of L21 are the final stage's
at the clock tree's own corners; the release run's clock check gives those of the release.

Spare cells
-----------

A change of function after tape-out should need new metal and via masks only. The floorplan
therefore places 128 groups of spare cells (1,280 cells) and fixes them before the design's cells
are placed. The contents follow what a late fix in this design
needs: a register with its reset, as the units use them, the select of a 2:1 mux and the simple
gates that most fixes are made of, an inverter, and for a new register group a clock gate of the
units' kind. Every group has a buf_8, because a spare's x1 output reaches only about 120 um at ss
within the 0.5 ns slew limit, less than the distance between groups (record E1). The count lies
above the 1 to 2% aimed at: the 110 um reach sets the number of groups and the list of kinds the
size of each.

=================== =========================================================================
Group               Cells
=================== =========================================================================
even (63)           dfrtp_1, mux2_1, nand2_1, nor2_1, a21oi_1, xor2_1, inv_2, buf_8, conb_1
odd (63)            dfrtp_1, dfstp_1, mux2_1, nand2_1, nor2_1, o21ai_1, xor2_1, inv_2, buf_8,
                    sdlclkp_4, conb_1
=================== =========================================================================

Every input of a spare cell, the clock pins of the flops and of the clock gate included, is tied
through routed metal to the LO output of its group's conb_1, and every output is left open. A spare
flop therefore loads no clock and holds its reset value. The cells and their tie nets are marked
do-not-touch, so repair, the tie fanout repair, the clock tree builder and the fillers leave them
where the floorplan put them.

The groups stand on a fixed grid (``flow/spares.tcl``, settings in ``flow/settings.tcl``). The band
holds three rows of 30 groups across the whole core width, the middle row 45 um above or below the
band's centre line in alternate inner columns, clear of the core clock's root, trunk and taps, and
the two kinds alternate along and across the band. Each
channel beside or between the macro columns holds a column of three groups in each macro row, and
east of the last column a second one reaches the demapper's port buffers. ``make check-spares``
holds the layout to this plan: the count and kinds of every group, each cell at its floorplan place,
master and orientation and fixed, every input on its group's tie, every output open, and every
placed cell of the design within 110 um of a group's centre. Its fault run moves one group by
200 um and sees both the place and the reach fail.

Release 1.4 adds the two groups that record E2 asked of a new base. One stands just south of the
register port's read flops, so that a change of a register's read path finds its cells at hand: the
middle of the 24 read flops that registers drive (``reg_rdata[0]`` to ``[23]``) must lie within 40 um
of the group's centre, which the spare check judges and its fault run, with the group moved 200 um,
sees fail. The other stands in the core clock trunk's column, north of the trunk's rows, among the
lock detector's cells, which lay 105 to 125 um from the nearest group in release 1.3. Its cells lie
clear of the trunk's wiring: in layouts L27 and L34 no wire of the core clock's root, trunk, tap or gate
nets crosses the group's area.

The other checks take the spare cells as part of the design. The cell count, area and the
workload's power include them. The sign-off's structure check sees no undriven pin, and its
constraint check no unconstrained end point, because every spare input is tied. The scan check
counts the spare flops as flops outside the chains, with their clock tied. The equivalence of the
layout's netlist with the synthesis netlist and with the RTL passes with them in, since they drive
nothing. The floorplan's utilization check holds the netlist's cells to the 46% starting figure
and reports the figure with the spare cells beside it, because the spares were added after the
outline was frozen. Release 1.4 keeps that outline, so that it drops into the chip in place of
release 1.3, and its synthesis at 11.111 ns and the core rate field bring the figure to 47.09% (L34),
over the check's one point; the miss is listed in ``signoff/pending`` (``floorplan_utilization``).

The 2:1 slot
------------

Release 1.5 places the block in a 2:1 slot, long sides north and south, between the same neighbours:
the FFT engine north, the demapper south, the ADC west, and the host, sleep clock and resets east.

Its core was sized at the first floorplan by the strip's rule, 46% of the netlist's cells, taps and
macros, and held there (644 rows, ``frozen_rows`` in ``flow/outline_2x1.tcl``). Cells, taps and
macros fill 45.9% of it, 46.7% with the scan flops and 47.1% with the spare cells.

=================== ==================================
Item                Size
=================== ==================================
die                 3,546.88 x 1,773.44 um (6.290 mm2)
core                3,526.36 x 1,751.68 um, 644 rows
end zones           237.4 um (west), 236.0 um (east)
middle band         918.6 um high
=================== ==================================

The macro columns keep the strip's order and gaps and stand in the middle of the core, the first at
x = 247.48 um from the die's west edge. The band is 2.3 times the strip's, and the placer packs the
logic into its middle 2.2 mm in two rows of units: the correlator, continual-pilot unit, rotator
and lock detector beside the north macros, the Farrow, time filter, frequency interpolator,
sequencer and equalizer beside the south ones. The east part of the band and the end zones hold
little more than the port buffers (record L40).

Pins keep the strip's sides, the order of their buses and their grouping by interface, and no
signal pin stands over a macro. Until the first floorplan was accepted they were derived: each
interface is centred in its zone with the strip's order and spacing, shifted by whole tracks. They
now come from the slot's own pin file, ``flow/pins_2x1.txt``, written by ``make pin-file`` from
that floorplan, and the hand-off check compares the LEF with it.

=================== ======== ================================================================
Interface           Edge     Place (um from the die's south-west corner)
=================== ======== ================================================================
ADC, ``clk_adc``    west     y = 844.9 to 929.2, at the band's height (met3)
samples to the FFT  north    x = 117.5 to 140.5, west of ``u_corr_mem0`` (met2)
carriers back       north    x = 993.8 to 1,027.0, in the 160 um gap (met2)
``clk_core``        south    x = 1,823.9, in the 100 um gap (met4)
demapper            south    x = 3,396.4 to 3,440.6, in the east zone (met2)
register port,      east     y = 689.9 to 1,084.3, at the band's height (met3)
control and test
=================== ======== ================================================================

During global placement a density screen of 50% reaches 30 um either side of the band's centre line,
where the core clock's trunk runs on its wide rule, as well as in front of every macro's pin edge.
The adc domain is placed together: an adc flop more than 500 um from the domain's middle after
global placement (the reset synchronizers, which their core-side reset terms pull east) moves there
with the one cell that it drives, and repair then buffers the long reset wire ahead of it. The clock
tree stage moves no placed cell on the slot.

The grid is the strip's on the slot's outline: met5 straps on the chip grid's tracks (VSS at
y = 25.5 + 102 n um, VDD at 76.5 + 102 n um, 18 and 17 straps), fed at both ends, each macro's
supply columns taking at least two via4. The sign-off configuration's supply sources are generated
from the final DEF (``scripts/supply_sources.py``) and checked against it (``make check-supply``).

The core clock climbs 886 um from its pin to the root gate on the band's centre line (625 um on
the strip), through two clkinv_16. The trunk's eight taps split the gated sinks' span, x = 421 to
3,392 um. The first-level branches reach 1,044 and 1,195 um and run without the strip's halfway
repeaters, which on the slot made the west tap the latest by 0.22 ns; their far nodes see 0.31 and
0.38 ns of slew at ss once routed (layout L49). The farthest sink lies
about 2.3 mm (manhattan) from the root. The free-running flops' delay chain stops short of the gated
mean with the coarse delay cell and closes the rest with clkbuf_2. A tap whose span holds so few
sinks that the tree builder leaves it driving registers over its own wire takes at least clkbuf_8 in
the ECO stage, since the tree stage sizes taps for latency alone (record S31). The tree stage stops when its
latest core pin plus an allowance of 0.05 ns, measured on the slot as the clock check's figure on
the extracted final layout less the stage's own (record C1), passes 3.5 ns.

The spare groups keep the strip's kinds and 110 um reach. The band's rows follow from an 80 um row
reach (six on the slot, three on the strip) and the columns keep each row span's corner within
100 um of its group (28 on the slot). With the channels' columns and the two placed groups the slot
has 206 groups and 2,060 cells, 0.4 points of the core and 2.8% of the layout's cells other than
taps, fillers and diodes (L47). The register port's
group stands at its read flops' middle, and the trunk group in the root's column
among the lock detector's cells, 178 um north of the band's centre line, both from a placement
without them (record L40).

What the strip keeps
~~~~~~~~~~~~~~~~~~~~

The strip's tree stage is release 1.4's and has no allowance set; release 1.5's commit still
builds release 1.4's final DEF exactly, and release 1.6 builds the strip from its own RTL with the
same settings. Its free-running chain keeps whole coarse
steps, and its tree stage still moves the adc synchronizers that placement left 1 mm from the adc
logic, so the write side's reset synchronizers stay near x = 2,770 um and the adc tree reaches them
there (1.490 ns insertion at ss). From release 1.5 the release run's clock check reads both blocks'
final layouts with the sign-off's extracted parasitics, so the strip's figure is no longer the
estimate on its tree stage's DEF (record C1): in release run S28 (release 1.6) the strip read
``clk_core`` 3.335 / 0.291 ns and ``clk_adc`` 1.610 / 0.101 ns at ss, the slot 3.044 / 0.298 ns and
0.793 / 0.017 ns.

Scan
----

Flip-flops are swapped for mux-D scan flops with asynchronous reset after the floorplan, and eight
chains are stitched by location after the first global placement: five on the core clock from west to
east, then one each on the adc, reg and sleep clocks. Every chain stays inside one clock domain, so no
lockup latch is needed. Synchronizer flops, reset synchronizers and the free-running flops ahead of
the root gate stay out of the chains. ``scan_en`` is buffered as a tree.

Scan after a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are plain dfrtp_1 cells outside the chains, so a register that a metal-only change
builds from one cannot be shifted. In release 1.3.1 these are the five registers of the lost-lock
flag (``drop_before``, ``locked_before``, ``lost_seen`` and ``snapshot_hold[96]`` on the core clock,
``status_lost`` on the register clock), beside 7,461 chained flops. The test patterns then neither
load nor observe them. The stuck-at faults of the 16 spare gates and 10 spare buffers between them
can be seen only where they reach a chained flop, which for this change is the one term into
``reg_rdata[7]``, and that term is controllable only through ``status_lost``, which no scan pattern
loads. The change's logic is therefore to be counted as untested by scan, 31 of the layout's 48,349
cells, and the tapped base nets keep their coverage, since a new load changes no fault on them.

From release 1.4, which is laid out anew, the lost-lock flag's five registers are ordinary
flops of synthesis, swapped for scan flops and stitched into the chains of their clocks like every
other register, and the floorplan check names each of them on a chain. The 31 cells of release
1.3.1 that scan could not test are gone with its metal-only change.

A later base can let a change join a chain. Each group would then hold a spare scan flop of the
chains' cell (sdfrtp_1) in the chain of its clock domain from the start, stitched by location with
the other flops, its D and reset tied inactive and its clock taken through the group's sdlclkp with
``GATE`` tied low and ``SCE`` on ``test_mode``, so that it shifts in test and stays idle in function.
A change that uses it rewires D, the reset and ``GATE`` (to the group tie's high output) in metal,
and the chain, its length and its order stay as the scan check and the tester expect. Groups near
the register interface would need one such flop for each clock that reaches them. The base of
releases 1.3 and 1.3.1 is not changed for this.

Revision field after a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ID register (``0x5CE00100``) is a constant of the RTL, which synthesis folds into the read
multiplexer, so a metal-only change cannot alter it, and releases 1.3, 1.3.1 and 1.4 read the same
value. A base that is to carry a revision a metal change can set needs a field whose every bit
comes from a tie cell of its own, a conb_1 whose HI or LO output feeds that bit's read term and
nothing else. Synthesis must keep each tie and its net (a do-not-touch cell instantiated in the RTL,
not a constant), the tie fanout repair and the placer must leave it beside the read mux, and the
field's bits must reach the read data without being merged with other constants. A change then
moves a bit from LO to HI in the metal and via layers alone. The base of release 1.4 has no such field.
