Integration notes
=================

These notes are for the owner of the chip's top level, who places Baradero-SCE between the FFT
engine (north) and the demapper (south), in the 4:1 strip (release 1.4) or the 2:1 slot (release
1.5, section Release 1.5), and connects its supply, clocks and ports. The sections before Release
1.5 describe the strip.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``:

=================== ==========================================================================
View                Content
=================== ==========================================================================
GDS                 the merged layout, cell and macro layouts included
LEF                 the block's abstract: outline, pins, obstructions on met1 to met4, the met5
                    supply straps as pins
Liberty             timing views ``baradero_sce_CORNER.lib`` at ss_100C_1v60, tt_025C_1v80
                    and ff_n40C_1v95, each written in a session with that corner alone, from the
                    ``func`` constraints without the input driving cell
Netlist             the final Verilog netlist with scan, without taps, fillers and decaps
SPEF                ``baradero_sce_CORNER.spef``, extracted at each of the three corners with
                    the maximum, nominal and minimum rules and the kit's typical cut
                    resistances, as the sign-off extracts them
SDC                 ``baradero_sce_MODE_CORNER.sdc``, the ``func`` and ``shift`` constraints as
                    signed off, resolved at each corner
=================== ==========================================================================

The SPEF comes from the open extractor that the sign-off runs, with the same rules and cut
resistances. On release 1.2 (run S12) and release 1.3 (run S14) it equals the sign-off's own SPEF
at every corner apart from its date line, and the Liberty views are timed on it, so both carry the wires that the sign-off
timed. The router's own extraction of release 1.2's layout has 5.7% (ff) to 9.8% (ss) more capacitance and
is not handed over (record H1).

Every timing figure that involves the SRAM macros rests on their typical-only timing view with a 10%
derate, and is an estimate.

Constraints and port delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints count every port delay from the mean clock arrival at the block's
registers, which the sign-off measures on the layout while it reads them. The hand-off SDC holds the
result. For each clock it names a reference register, the one whose clock pin is reached nearest the
mean arrival of the clock's registers at that corner, and every port delay is given with ``-clock``
and ``-reference_pin`` on that register's clock pin. The SDC sources no file and names no folder.
Read with the hand-off netlist and the SPEF of its corner, it gives the timer the same constraints as
the project's SDC does in the sign-off's session. The choice of register depends on the corner, so
each corner has its own SDC.

An input delay is therefore the arrival of the input after the clock's arrival at the reference
register, and an output delay the time the output must be stable before that arrival. Each SDC gives
the reference latency at its head as ``reference_latency(CLOCK)``, early and late in ns from the edge
at the block's clock pin, with the mode's input drive and derates. The Liberty views count their
setup, hold and clock-to-output arcs from the block's clock pins, so a chip that times the block by
its Liberty view moves each budget to the clock pin:

================== ===============================================
SDC delay          Delay at the block's clock pin
================== ===============================================
input, ``-max``    the SDC's delay plus the late reference latency
input, ``-min``    the SDC's delay plus the early reference latency
output, ``-max``   the SDC's delay less the late reference latency
output, ``-min``   the SDC's delay less the early reference latency
================== ===============================================

This follows the timer, which takes the late arrival at a reference pin for maximum delays and the
early one for minimum delays, for inputs and outputs alike.

The reference latencies of release 1.4 (run S20, commit 56f462c), identical in both modes, are:

========= ============================ ============================ ============================
Clock     ss_100C_1v60 early/late (ns) tt_025C_1v80 early/late (ns) ff_n40C_1v95 early/late (ns)
========= ============================ ============================ ============================
clk_core  2.943 / 3.253                1.603 / 1.772                1.065 / 1.177
clk_adc   1.265 / 1.398                0.720 / 0.796                0.494 / 0.546
clk_reg   1.600 / 1.769                0.914 / 1.010                0.616 / 0.681
clk_sleep 1.118 / 1.235                0.655 / 0.724                0.450 / 0.497
========= ============================ ============================ ============================

Those of release 1.3.1 (run S17, the ECO layout) were 2.939 / 3.248 ns for ``clk_core`` at ss and
0.768 / 0.849 ns for ``clk_adc``; the adc clock arrives later in release 1.4 because its tree now
reaches the reset synchronizers where placement put them (*Physical design*, Clock trees).

The Liberty views carry the block's own insertion delay as minimum and maximum clock tree paths on
each clock pin, so the chip's clock tree can be balanced to the block's registers.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads ``build/handoff/`` and the final DEF in fresh sessions of the open
timer, as the chip's owner would, and fails on any failed or unread item:

- The LEF's outline and every pin's direction, use, layer and shapes equal the final DEF's, and
  its outline and every pin's edge, layer and rectangle equal those of the frozen pin file (see
  *Frozen pins* below).
- Each mode's SDC at each corner, read with the netlist and SPEF, gives the timer the same
  constraints as the project's SDC with the sign-off's helper. Its reference registers exist in the
  netlist, and no line sources a file or names a folder of the machine.
- At each corner and in each mode, a top with the block's own port names instantiates
  ``baradero_sce`` from the LEF and the Liberty view, reads the mode's SDC with its delays moved to
  the clock pins as above,
  and reports the clock insertion of all four clocks and a setup and hold or clock-to-output path
  through every port pin. The register port's ``reg_wdata[31:24]`` are read by nothing and have no
  arc. Each port's worst slack at the top may lie below the flat timing's with the netlist and
  SPEF, and at most 10 ps above it.
- The netlist is equivalent to the RTL with ``scan_en`` and ``test_mode`` at 0, the scan outputs
  left out of both. From release 1.3 this is proved in two steps that must both pass: the RTL
  against the synthesis netlist that the layout was built from, with the synthesis run's own hints,
  and that netlist against the hand-off netlist with registers paired by name, after the clock tree's
  copies of each register gate are folded into their gate. The spare flops and clock gates are the
  only registers without a partner, and their count must equal the netlist's. For release 1.3.1,
  whose layout was not built from the new RTL's synthesis, it is one proof of the hand-off netlist
  against the new RTL with free registers, after the gate copies are folded and the idle spares left
  out (the ECO stage's own equivalence).

On the views of release 1.3.1 (run S17, commit dd0ee8b) the check gave 169 lines passed and none failed, its equivalence of the hand-off netlist with
the new RTL in about 9 min. On the
views of the release run S14 (layout L23, commit 48f8138) it gave 169 lines passed, its equivalence
in about 25 s (15 s and 1 s for the two proofs). On the views of the release run S12 (layout L21, commit
4cd8000) the check gave 165 lines passed
with the top read in both modes: the LEF matches the DEF and every SDC gives the project's
constraints. Every port slack at the top lies at most 3.2 ps above the flat timing's
(``reg_wdata[20]``) and at most 31 ps below it (``fft_car_valid``, hold at ss_100C_1v60). The
netlist's equivalence with the RTL gave no answer there, because the checker found no partner for
the clock tree's copies of the register gates; with the copies folded back into their gates it ran
again on the same netlist (commit 9760cd4): equivalent, with ``scan_en`` and ``test_mode`` at 0. On release 1.1 (run S10, layout L20) the
check gave 94 passed and 0 failed with the top read in ``func`` only. On release 1.0 (layout L19) the view's hold arc at ``fft_car_i[14]`` had read
18.2 ps above the flat timing at ss, because 437 um of wire ran between that pin and its first
gate. Every input pin whose net reaches a gate more than 100 um away now has a buffer beside it
(record L20), so each input's capacitance in the views is a gate and a few microns of wire, at most
0.019 pF on the FFT carrier port.

``make handoff-check-fault`` runs the check on a LEF with ``adc_valid`` moved north by one met3
track (0.68 um), which must fail against both the DEF and the pin file, a ``func`` SDC at
ss_100C_1v60 with the ADC inputs' maximum delay changed from 12.3 to 12.2 ns, a ``shift`` SDC whose
scan inputs arrive 0.1 ns early, a hand-off netlist with one nand2 changed to a nor2, the same change
in the synthesis netlist as well, which only the proof against the RTL can see, and a copy of a
register gate given another gate's enable, and passes only when each of these fails.

The views are written under the ``func`` constraints, so the top is checked in that mode alone. The
Liberty views leave out path exceptions, so the resets and ``tuner_pwr_req``, which are bounded by
``set_max_delay`` alone, are not checked at the top.

Supply
------

The block's supply pins are its met5 straps, 3.2 um wide at a 102 um pitch, running east to west
across the whole outline: VSS at y = 25.5 + 102 n um and VDD at y = 76.5 + 102 n um from the block's
south edge. The chip grid must run its met5 straps on exactly these tracks, with the same pitch and
width, over the block. The SRAM macros inside draw their supply only through via4 from these straps.
No signal of the block uses met5.

The block was signed off against a static IR drop of 3% of the supply on each rail with 5 mW for each
active SRAM. Run S10 read 1.18% (21.2 mV) on the worse rail, with the supply fed at both ends of every
met5 strap, where the chip grid meets the block, at 97.1 mW for the workload. In the chip the drops of
the block and of the chip grid add, so the chip grid's own drop to the ends of the block's straps must
stay within the chip's budget less the block's 1.18%.

Pins and clocks
---------------

The pins lie on met3 on the west and east edges, met2 on the north and south edges and met4 for
``clk_core``. Positions are those of each pin's origin in the final DEF of run S12 (layout L21,
commit 4cd8000), from the die's south-west corner; the LEF gives every shape.

.. include:: integration_pins.rst

Frozen pins
~~~~~~~~~~~

The pins are frozen from release 1.2 on. Every pin keeps the edge, layer and rectangle that the
hand-off LEF of release 1.2 (run S12, commit 4cd8000) gives it, and the chip can route to these
shapes for every later release. Release 1.2 was the last layout whose pins followed the placement of
their cells, and it moved them along their edges by up to 86 um from release 1.1 (``reg_addr``).

The shapes are held in the pin file ``flow/pins.txt``, which ``scripts/freeze_pins.py`` generates
from that LEF and which is never edited by hand. It has one line for each shape, with the pin's
name, use, edge, layer, rectangle, centre and size in um, 239 signal pins and the 72 met5 shapes of
``VDD`` and ``VSS``. The floorplan places every signal pin at its line and fixes it, and stops when a
port has no line, a line names no port or a placed pin differs from its line. No later stage places
a pin. The supply shapes are drawn by the power grid. ``make handoff-check`` compares every pin of
the hand-off LEF with the file (see *Reading the views back* above), so a release whose pins differ
from release 1.2's fails its hand-off check.

``clk_core`` is gated inside the block by its own root gate, and from release 1.2 also by a gate in
front of each macro and by the register gates of the datapath units, all behind the root gate.
``clk_adc``, ``clk_reg`` and ``clk_sleep`` are buffered inside. The insertion delay of each clock,
from its pin to its registers and macro clock pins, gated ones included, is as follows. The latest
arrival and the skew over every pin come from the project's clock check on the layout after the
clock tree stage, with wires estimated from placement, at ss and ff, without derates (record C1).
The mean arrival at tt is the sign-off's (run S20, release 1.4, commit 56f462c).

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, latest / skew (ns)
     - tt_025C_1v80, mean (ns)
     - ff_n40C_1v95, latest / skew (ns)
   * - ``clk_core``
     - 3.457 / 0.373
     - 1.688
     - 1.362 / 0.213
   * - ``clk_adc``
     - 1.490 / 0.031
     - 0.758
     - 0.627 / 0.047
   * - ``clk_reg``
     - 1.786 / 0.021
     - 0.962
     - 0.749 / 0.021
   * - ``clk_sleep``
     - 1.329 / 0.010
     - 0.689
     - 0.582 / 0.032

Release 1.1 (layout L20) reached its latest ``clk_core`` pin after 3.115 ns at ss and release 1.2
(L21) after 3.274 ns. Release 1.3 reaches it after 3.354 ns, because the trunk's two long first-level
branches now have a repeater each (record L23), and release 1.3.1 after 3.355 ns, with four new
registers on existing leaves, and release 1.4 after 3.457 ns; the limit is 3.5 ns.

The chip balances its clock tree to these figures, or to the minimum and maximum clock tree paths of
the Liberty views, which carry the same insertion.

The four clocks are asynchronous to each other. ``clk_sleep`` must run whenever the block is powered,
and ``clk_adc`` may stop and start at any phase while the tuner is off. ``clk_core`` must run while
the block is awake; the block stops its own core clock at its root gate during a sleep and starts it
again before the wake, so the chip needs no clock gate of its own for it. ``clk_core`` may stop while
the root gate holds the core clock in a sleep. It must run at the end of the off count, during
``rst_core_n`` and from a reset of the sleep domain on, because the gate control runs on it.

Port budgets
~~~~~~~~~~~~

Every budget counts from the clock's reference arrival, as described under *Constraints and port
delays* above. The chip must deliver inputs and take outputs within these times.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Budget
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - ``clk_adc``
     - ``func``
     - input delay at most 12.3 ns and at least 1.0 ns
   * - ``fft_smp_*``
     - ``clk_core``
     - ``func``
     - output delay 5.3 ns (the FFT engine's setup and wire)
   * - ``fft_car_*``
     - ``clk_core``
     - ``func``
     - input delay at most 5.3 ns
   * - ``dmp_*``
     - ``clk_core``
     - ``func``
     - output delay 6.0 ns
   * - ``reg_*``
     - ``clk_reg``
     - ``func``
     - 23.0 ns each way
   * - ``scan_in*``, ``scan_out*``
     - chain's clock
     - ``func``, ``shift``
     - a quarter of the core period each way in ``func`` (2.778 ns at 90 MHz), 10 ns each way in
       ``shift``
   * - every port
     - every clock at 25 MHz
     - ``shift``
     - 10 ns each way
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_reg_n``, ``rst_sleep_n``, ``tuner_pwr_req``
     - none
     - ``func``
     - at most 10 ns from the pin to the reset synchronizer or from the sleep domain's flop to the
       pin, no hold check

Each input is driven by a sky130_fd_sc_hd__buf_4 and each output loaded by 20 fF in the sign-off.

Resets and clock stops
~~~~~~~~~~~~~~~~~~~~~~

Each of the four resets is active low, may be asserted at any time without a clock and is released
through its own domain's two-flop synchronizer, so the chip may release it at any time. Each resets
its own domain alone; *Baradero-SCE interface* (Reset of one domain alone) gives what each does
alone. After a core reset the core copies of the registers reload from the register file before the
datapath starts. The block asks for the tuner's power with ``tuner_pwr_req`` before its wake and
drops it after the sleep entry (*Sleep and resume*). The chip must keep ``clk_sleep`` running across
every sleep; ``clk_adc`` may stop while the tuner is off and come back at any phase.

Interfaces
----------

The FFT engine must follow the rules in *Baradero-SCE interface*: it transforms the N samples after
each ``fft_smp_start``, abandons a window when a new one starts early, scales its output as stated
there, and returns the active carriers of a symbol in order, at most one in any four core cycles,
with at least 64 core cycles between one window's last carrier and the next window's first. The
demapper takes ``dmp_*`` whenever ``dmp_valid`` is 1. ``tuner_pwr_req`` is a level from the sleep
domain for the chip's power control, bounded only by a maximum delay.

Release 1.4
-----------

Release 1.4 is a 90 MHz speed grade of release 1.3.1 for the chip's next member. The core clock
runs at 11.111 ns; the adc, register and sleep clocks and scan shift at 25 MHz are unchanged. Its
function is release 1.3.1's, with the lost-lock flag built in, the core rate field below, and two
corrections that the 90 MHz benches found (*Baradero-SCE specification*, Core clock rate;
*Timing recovery*, Report timing; *Sleep and resume*, Resume arithmetic). The block is laid out anew
on every layer, on release 1.3's outline, pins and pin order, so the chip's top level takes it
without change of floorplan or routing to its pins.

What the chip's owner orders and changes for release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4
   * - Masks
     - every mask anew; the GDS shares no layer with release 1.3 or 1.3.1 beyond the outline and pins
   * - LEF
     - outline (5004.8 x 1251.2 um) and every pin's layer, place, shape and order equal to release
       1.3's, which the sign-off's frozen check and the hand-off check compare
   * - Liberty, SDC, SPEF, netlist
     - new, at each corner; the SDC has ``clk_core`` at 11.111 ns in ``func`` and each crossing's
       maximum delay at one core period
   * - Core clock
     - 90 MHz at ``clk_core``; the block's insertion delay and skew are those of the table under
       *Pins and clocks*
   * - Software
     - writes CORE_RATE (0x17) with 630 after power-up, while the block is awake and stopped
       (CONTROL run = 0), before the first run; the field resets to 525 with ``rst_reg_n``, after
       which the host writes it again
   * - Port budgets
     - as before in ns, but for ``scan_in`` and ``scan_out`` in ``func``, which keep a quarter of the
       core period (2.778 ns)

At 525, its reset value, CORE_RATE gives release 1.3.1's resume arithmetic, calibration phase and
elastic-buffer gap limit, and release 1.4 then also serves 75 MHz: its layout meets timing with the
core at 13.333 ns as well (record L24). Two changes of function hold at any rate. A fractional
frequency report whose correlation window spans an integer-offset step of the rotator is dropped,
and the status snapshot shows the core awake only once the lock detector has answered the resume,
so a host that polls STATUS at the wake-up no longer sees the lock of the previous burst. The
locked bench of release 1.3.1 passes on release 1.4 at 75 MHz unchanged.

Software tells the releases apart by reading CORE_RATE: releases up to 1.3.1 read 0 at 0x17, and
release 1.4 reads 525 after reset or the value written. The ID register reads ``0x5CE00100`` in
releases 1.3, 1.3.1 and 1.4, because the locked bench checks that value, and STATUS[7] does not tell
1.3.1 from 1.4. *Physical design* (Revision field after a metal-only change) says what a later base
needs for a revision field that a metal-only change can set.

Release 1.5
-----------

Release 1.5 is release 1.4's block for a chip whose slot is a 2:1 rectangle, long sides north and
south, between the same neighbours. Its RTL, function, clocks, modes, port names and port budgets
are release 1.4's, and so is the software's setting: CORE_RATE (0x17) is written with 630 after
power-up for 90 MHz. Only the outline, the pins' places and what follows from them change, so
every mask and view is new. Release 1.4 stayed the block of the strip until release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.5 against release 1.4
   * - LEF
     - outline 3,546.88 x 1,773.44 um (2:1) in place of 5,004.8 x 1,251.2 um; every pin on the same
       edge and layer, in the same order within its bus and grouped by interface as before, at the
       places below; the hand-off check compares the LEF with the slot's pin file
       ``flow/pins_2x1.txt``
   * - Supply straps
     - met5 on the same chip-grid tracks, pitch and width (VSS at y = 25.5 + 102 n um, VDD at
       76.5 + 102 n um), 18 VSS and 17 VDD straps across the outline, fed at both ends
   * - Liberty, SDC, SPEF, netlist
     - new, at each corner and mode; the SDC has ``clk_core`` at 11.111 ns in ``func``, as release
       1.4's
   * - Clocks
     - the insertion delays and skews of the table below; ``clk_core`` enters on the south edge at
       x = 1,823.9 um, in the gap between the second and third macro columns
   * - Software
     - unchanged: CORE_RATE = 630 at 90 MHz, as for release 1.4
   * - GDS
     - every layer new

The pins stand on the same sides as the strip's: the ADC bus at the band's height on the west edge,
the samples to the FFT on the north edge west of the first macro column, the carriers back in the
160 um gap after it, the demapper's bus on the south edge east of the last column, and the register
port, control, test and scan ports on the east edge. No signal pin stands over a macro, whose met1
to met4 obstructions reach the core edge. Positions are those of each pin's origin in the slot's
final DEF, from the die's south-west corner; the LEF gives every shape.

.. include:: integration_pins_2x1.rst

The insertion delay of each clock of the slot, from its pin to its registers and macro clock pins,
gated ones included, is as follows. The latest arrival and the skew over every pin come from the
project's clock check on the final layout with the sign-off's extracted parasitics, at ss and ff,
without derates (record C1); the mean arrival at tt is the sign-off's, over each clock's port
registers. All are from release run S26 (commit a2a816c, layout L49).

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, latest / skew (ns)
     - tt_025C_1v80, mean (ns)
     - ff_n40C_1v95, latest / skew (ns)
   * - ``clk_core``
     - 3.185 / 0.289
     - 1.676
     - 1.178 / 0.125
   * - ``clk_adc``
     - 0.785 / 0.015
     - 0.451
     - 0.321 / 0.009
   * - ``clk_reg``
     - 1.517 / 0.082
     - 0.868
     - 0.596 / 0.056
   * - ``clk_sleep``
     - 1.097 / 0.009
     - 0.631
     - 0.437 / 0.007

In the same run and check the strip read ``clk_core`` 3.301 / 0.289 ns and ``clk_adc`` 1.340 /
0.050 ns at ss (1.198 / 0.141 and 0.533 / 0.028 ns at ff); the strip's table under *Pins and
clocks* gives S20's, from the check's estimate on the layout after the tree stage. The
slot's reference latencies (run S26), identical in both modes, are:

========= ============================ ============================ ============================
Clock     ss_100C_1v60 early/late (ns) tt_025C_1v80 early/late (ns) ff_n40C_1v95 early/late (ns)
========= ============================ ============================ ============================
clk_core  2.908 / 3.214                1.592 / 1.760                1.067 / 1.179
clk_adc   0.739 / 0.816                0.428 / 0.473                0.301 / 0.332
clk_reg   1.428 / 1.578                0.825 / 0.911                0.559 / 0.618
clk_sleep 1.038 / 1.148                0.599 / 0.662                0.412 / 0.456
========= ============================ ============================ ============================

The adc clock arrives about 0.58 ns earlier at ss than on the strip (1.265 / 1.398 ns), since the
slot's placement keeps the adc domain's flops, its reset synchronizers included, beside the elastic
buffer (*Physical design*, The 2:1 slot). Every port budget keeps its figure from the
reference arrival, so a chip that times the slot by its Liberty views or moves the budgets to the
clock pins uses these latencies in place of the strip's.

Release 1.6
-----------

Release 1.6 mends four faults of the RTL that show at the block's ports and is laid out anew as both
blocks: the strip in place of release 1.4 and the 2:1 slot in place of release 1.5. Each block keeps
the outline, pins, pin order and ports of the release it replaces, which the sign-off's frozen check
compares with that release's final layout, rebuilt from its commit in the same run, and the hand-off
check with the block's pin file. Clocks, modes, port budgets and the software's setting (CORE_RATE
= 630 at 90 MHz) are unchanged. Every mask and every view is new.

The changes of function, each with the section that states it:

- A window that the FFT engine abandons, or that a sleep cuts, is no longer counted as a symbol that
  comes back. A window move is turned in the pass of the first symbol transformed with the moved
  window, and the sleep entry no longer waits for such a window until its time-out, which had
  dropped the context at every later sleep (*Carrier front end*, Window-move ramp; *Sleep and
  resume*, Sleep entry).
- After a core reset the status registers show the core's reset values, CALIBRATION 9,142,857 and
  STATUS[5] = 1, until the first snapshot, and STATUS[5] stays 1 until the core part is awake
  (*Baradero-SCE interface*, Reset of one domain alone).
- A register write taken in the first ``clk_reg`` cycles after a reset of the reg domain alone is
  carried to the core like any other (*Baradero-SCE interface*, Configuration copies and Reset of
  one domain alone).
- After a core reset the rest of a symbol under way gives no demapper output and writes no channel
  state; the next symbol comes out as after a reset (*Carrier front end*, Carrier numbering and
  tables).

The ID register still reads ``0x5CE00100``, so software cannot tell release 1.6 from 1.4 or 1.5.

The insertion delay of each clock of both blocks, from its pin to its registers and macro clock pins,
gated ones included, and the reference latencies that the hand-off SDC gives (identical in both
modes) are as follows. The latest arrival and the skew over every pin come from the project's clock
check on the final layout with the sign-off's extracted parasitics, at ss and ff, without derates
(record C1); the mean arrival at tt is the sign-off's, over each clock's port registers. All are
from release run S28 (commit bc4ff44) and replace, for release 1.6, the tables of releases 1.4 and
1.5 above and under *Pins and clocks*.

.. list-table::
   :header-rows: 1

   * - Clock
     - Block
     - ss_100C_1v60, latest / skew (ns)
     - tt_025C_1v80, mean (ns)
     - ff_n40C_1v95, latest / skew (ns)
   * - ``clk_core``
     - strip
     - 3.335 / 0.291
     - 1.696
     - 1.210 / 0.151
   * - ``clk_core``
     - slot
     - 3.044 / 0.298
     - 1.584
     - 1.139 / 0.142
   * - ``clk_adc``
     - strip
     - 1.610 / 0.101
     - 0.901
     - 0.618 / 0.053
   * - ``clk_adc``
     - slot
     - 0.793 / 0.017
     - 0.462
     - 0.332 / 0.017
   * - ``clk_reg``
     - strip
     - 1.639 / 0.078
     - 0.942
     - 0.657 / 0.071
   * - ``clk_reg``
     - slot
     - 1.290 / 0.064
     - 0.757
     - 0.533 / 0.039
   * - ``clk_sleep``
     - strip
     - 1.249 / 0.011
     - 0.725
     - 0.505 / 0.009
   * - ``clk_sleep``
     - slot
     - 0.999 / 0.015
     - 0.587
     - 0.414 / 0.011

================= ============================ ============================ ============================
Clock, block      ss_100C_1v60 early/late (ns) tt_025C_1v80 early/late (ns) ff_n40C_1v95 early/late (ns)
================= ============================ ============================ ============================
clk_core, strip   2.956 / 3.267                1.611 / 1.781                1.072 / 1.184
clk_core, slot    2.740 / 3.029                1.505 / 1.663                1.009 / 1.116
clk_adc, strip    1.514 / 1.673                0.856 / 0.946                0.577 / 0.638
clk_adc, slot     0.744 / 0.823                0.439 / 0.485                0.309 / 0.341
clk_reg, strip    1.547 / 1.710                0.895 / 0.989                0.618 / 0.683
clk_reg, slot     1.216 / 1.343                0.719 / 0.795                0.500 / 0.552
clk_sleep, strip  1.183 / 1.308                0.689 / 0.762                0.477 / 0.528
clk_sleep, slot   0.942 / 1.042                0.557 / 0.616                0.389 / 0.430
================= ============================ ============================ ============================

A chip that times either block by its Liberty views, or moves the port budgets to the clock pins,
uses these latencies in place of those of release 1.4 or 1.5.

Release 1.7
-----------

Release 1.7 mends one fault of the RTL that shows at the block's ports and is laid out anew as both
blocks, each in place of release 1.6. Each block keeps release 1.6's outline, pins, pin order and
ports, which the sign-off's frozen check compares with release 1.6's final layout, rebuilt from its
commit in the same run, and the hand-off check with the block's pin file. Clocks, modes, port
budgets and the software's setting (CORE_RATE = 630 at 90 MHz) are unchanged. Every mask and every
view is new.

The change of function: after a core reset, a symbol that the FFT engine returns from a window
started before the reset, held whole or completed with the samples sent after the release, is
counted, so the next window move is turned in the pass of the first symbol transformed with the
moved window and the next sleep entry waits until the burst's last complete window has left the
demapper port (*Baradero-SCE interface*, Reset of one domain alone; *Carrier front end*, Window-move
ramp; *Sleep and resume*, Sleep entry). The ID register still reads ``0x5CE00100``, so software
cannot tell release 1.7 from 1.4, 1.5 or 1.6.

The clocks of both blocks, measured as for release 1.6, are as follows, from release run S31 (the strip, commit 65e1ff1)
and its slot side rerun as S32 (commit dee9b29), and replace the tables of release 1.6 above.

.. list-table::
   :header-rows: 1

   * - Clock
     - Block
     - ss_100C_1v60, latest / skew (ns)
     - tt_025C_1v80, mean (ns)
     - ff_n40C_1v95, latest / skew (ns)
   * - ``clk_core``
     - strip
     - 3.312 / 0.303
     - 1.704
     - 1.203 / 0.133
   * - ``clk_core``
     - slot
     - 3.042 / 0.283
     - 1.585
     - 1.129 / 0.138
   * - ``clk_adc``
     - strip
     - 1.421 / 0.067
     - 0.817
     - 0.565 / 0.052
   * - ``clk_adc``
     - slot
     - 0.827 / 0.016
     - 0.480
     - 0.340 / 0.010
   * - ``clk_reg``
     - strip
     - 1.643 / 0.080
     - 0.933
     - 0.651 / 0.030
   * - ``clk_reg``
     - slot
     - 1.507 / 0.056
     - 0.841
     - 0.592 / 0.039
   * - ``clk_sleep``
     - strip
     - 1.136 / 0.017
     - 0.665
     - 0.465 / 0.013
   * - ``clk_sleep``
     - slot
     - 1.019 / 0.013
     - 0.586
     - 0.405 / 0.008

================= ============================ ============================ ============================
Clock, block      ss_100C_1v60 early/late (ns) tt_025C_1v80 early/late (ns) ff_n40C_1v95 early/late (ns)
================= ============================ ============================ ============================
clk_core, strip   2.968 / 3.280                1.619 / 1.789                1.077 / 1.190
clk_core, slot    2.743 / 3.032                1.506 / 1.664                1.009 / 1.115
clk_adc, strip    1.338 / 1.479                0.776 / 0.858                0.531 / 0.587
clk_adc, slot     0.779 / 0.861                0.456 / 0.504                0.319 / 0.352
clk_reg, strip    1.530 / 1.691                0.886 / 0.980                0.605 / 0.669
clk_reg, slot     1.406 / 1.554                0.797 / 0.881                0.547 / 0.604
clk_sleep, strip  1.075 / 1.188                0.632 / 0.698                0.439 / 0.485
clk_sleep, slot   0.964 / 1.066                0.557 / 0.615                0.382 / 0.422
================= ============================ ============================ ============================

A chip that times either block by its Liberty views, or moves the port budgets to the clock pins,
uses these latencies in place of those of release 1.6.

Release 1.8
-----------

Release 1.8 mends one fault of the RTL that shows at the block's ports and is laid out anew as both
blocks, each in place of release 1.7. Each block keeps release 1.7's outline, pins, pin order and
ports, which the sign-off's frozen check compares with release 1.7's final layout, rebuilt from its
commit in the same run, and the hand-off check with the block's pin file. Clocks, modes, port
budgets and the software's setting (CORE_RATE = 630 at 90 MHz) are unchanged. Every mask and every
view is new.

The change of function: a sleep command taken after a core reset waits for the windows that the
FFT engine may still hold from before the reset, and a window that may still be open is cut, so that
after the wake no sample reaches the FFT port until the next window start (*Sleep and resume*,
Sleep entry and Resets during a sleep; *Baradero-SCE interface*, Reset of one domain alone). The
block relies for it on a rule of the FFT engine that the interface now states: the first carrier of
a window comes no later than 8,192 core cycles after the window's N-th sample has reached the FFT
port (*Baradero-SCE interface*, Sample ports). The chip's FFT engine must meet it. Whether the
engine may hold windows of the block is kept in the reg domain and cleared only by ``rst_reg_n``, so
a chip that resets the FFT engine with ``rst_core_n`` and not ``rst_reg_n`` gets a longer sleep entry
after such a reset, up to about 8,192 core cycles after the release and the last sample sent, but
no error. A reset of ``rst_reg_n`` together with ``rst_core_n`` is taken as a power-up: the block then
takes the FFT engine to hold nothing, so a chip whose FFT engine keeps its windows through such a
reset must not take a sleep command before they have come back. The ID register still reads ``0x5CE00100``, so software cannot tell release 1.8 from 1.4 to
1.7.

The clocks of both blocks, measured as for release 1.7, are as follows, from release run S34
(commit c70e2e4), and replace the tables of release 1.7 above.

.. list-table::
   :header-rows: 1

   * - Clock
     - Block
     - ss_100C_1v60, latest / skew (ns)
     - tt_025C_1v80, mean (ns)
     - ff_n40C_1v95, latest / skew (ns)
   * - ``clk_core``
     - strip
     - 3.336 / 0.341
     - 1.710
     - 1.211 / 0.144
   * - ``clk_core``
     - slot
     - 3.268 / 0.310
     - 1.697
     - 1.191 / 0.136
   * - ``clk_adc``
     - strip
     - 1.332 / 0.043
     - 0.774
     - 0.546 / 0.039
   * - ``clk_adc``
     - slot
     - 0.795 / 0.019
     - 0.456
     - 0.321 / 0.009
   * - ``clk_reg``
     - strip
     - 1.703 / 0.134
     - 0.973
     - 0.673 / 0.083
   * - ``clk_reg``
     - slot
     - 1.313 / 0.057
     - 0.766
     - 0.538 / 0.020
   * - ``clk_sleep``
     - strip
     - 1.117 / 0.007
     - 0.651
     - 0.454 / 0.005
   * - ``clk_sleep``
     - slot
     - 1.063 / 0.012
     - 0.624
     - 0.439 / 0.008

================= ============================ ============================ ============================
Clock, block      ss_100C_1v60 early/late (ns) tt_025C_1v80 early/late (ns) ff_n40C_1v95 early/late (ns)
================= ============================ ============================ ============================
clk_core, strip   2.979 / 3.293                1.624 / 1.795                1.080 / 1.194
clk_core, slot    2.941 / 3.251                1.612 / 1.782                1.080 / 1.193
clk_adc, strip    1.252 / 1.384                0.734 / 0.811                0.507 / 0.561
clk_adc, slot     0.748 / 0.827                0.434 / 0.479                0.301 / 0.333
clk_reg, strip    1.596 / 1.764                0.925 / 1.022                0.631 / 0.698
clk_reg, slot     1.235 / 1.365                0.727 / 0.804                0.505 / 0.558
clk_sleep, strip  1.058 / 1.169                0.619 / 0.684                0.429 / 0.474
clk_sleep, slot   1.003 / 1.109                0.592 / 0.654                0.411 / 0.454
================= ============================ ============================ ============================

A chip that times either block by its Liberty views, or moves the port budgets to the clock pins,
uses these latencies in place of those of release 1.7.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the block carries 126 groups of spare cells (1,260 cells) in its base layers, fixed
on a grid so that every placed cell lies within 110 um of a group (*Physical design*, Spare cells).
Each group holds a reset flop, a 2:1 mux, NAND, NOR, an AOI or OAI gate, XOR, an inverter and a
buf_8, and every other group also a set flop and an sdlclkp_4 clock gate. Every spare input, the flops' clock pins
included, is tied through metal to its group's conb_1, and every output is open, so the spares load
no clock and hold their reset values. They are part of the hand-off netlist and GDS and draw only
leakage.

A change of function after tape-out is made in the metal and via layers alone, by the project's
metal-only ECO stage (``make metal-eco``). Such a change may touch the layers that the router draws,
mcon, met1, via, met2, via2, met3, via3 and met4, and nothing else. The layers below mcon, li1
included, hold the cells and macros, and met5 and via4 hold the block's supply straps and their
connections, and a metal-only change leaves them as released. The stage maps the new logic onto
spare cells without adding, removing, resizing or moving an instance, takes each used spare input
off its tie in metal, and reroutes only the nets it touches. Before routing it estimates the slew of
every touched net at ss from the placement and the base's extracted wires and stops where an
estimate passes the 0.5 ns limit; after routing it compares the estimates with the routed slews.
What the stage and the project's checks on its result check, and what their last run gave, is
listed under Release 1.3.1 below. The pins and the outline of the block are those of release 1.2
after any such change.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 is the first such change: the sticky lost-lock flag STATUS[7] (*Baradero-SCE
interface*, Lost-lock flag). The core side of the register block finds a loss of lock by the
detector's miss rule one core cycle after the detector decides it, and the next status snapshot
carries it to the register side, which sets STATUS[7] and keeps it until the host writes STATUS with
bit 7 = 1; a snapshot that reports a loss in the cycle of that write leaves the bit set. It reads 0
after ``rst_reg_n``. A software that polls STATUS a few times a second thus sees a loss of lock that
has recovered between two polls. A context drop, a stop, a context load, a wake-up or a failed resume
does not set it. The block's ID register is unchanged (``0x5CE00100``), so software cannot tell
release 1.3 from 1.3.1 by reading it; on release 1.3 STATUS[7] always reads 0.

The chip's owner orders eight masks anew for release 1.3.1: mcon, met1, via, met2, via2, met3, via3
and met4, the drawing layers that the router uses. Their pin and label layers are unchanged, and
every other layer of the GDS, the wells, diffusion, poly, licon, li1, the implants, via4 and met5
among them, is that of release 1.3: the XOR of each of the 37 layers against release 1.3's GDS is
empty (run S17).

The pins, their order and shapes, the outline, every cell and its place, and the met5 and via4
wires are those of release 1.3, which the sign-off's own frozen check compares with release 1.3's
final database. The hand-off views of release 1.3.1 are written from the ECO layout; the LEF's pins
and outline equal release 1.3's, while the netlist, SPEF, Liberty views and SDC follow the change.

Release 1.3.1 is kept rebuildable apart from the checkout's RTL, constraints and sign-off
configuration, which belong to the next release. Its change to release 1.3's RTL, bench, model and
specification stands as a patch in ``eco/``, and ``make signoff-1.3.1`` applies it to a copy of
release 1.3's sources under ``build/``, makes the change from that copy's RTL and 75 MHz
constraints on release 1.3 rebuilt from its commit, and signs it off with its own configuration,
which includes the same limits and keeps release 1.3's ports, pins, pin order, outline, placement,
base layers and via4 and met5 wires.

The stage and the checks on its result, with what run S17 gave on release 1.3.1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Run S17
   * - the stage's slew estimate at ss before routing, stopping over 0.5 ns
     - worst 0.499 ns over 52 nets
   * - the stage's routed slew at ss beside each estimate
     - worst 0.453 ns; estimate minus routed -0.069 to +0.046 ns
   * - router's rule check and antenna check on the touched nets
     - 0 markers, 0 nets
   * - sign-off frozen: ports, base layers, placement, pins, pin order, outline, via4 and met5
       against release 1.3's final DEF
     - 8 of 8 passed; 0 cells added, removed, resized or moved, 72 nets rerouted (62 touched by
       the change, ten neighbours moved by the router)
   * - sign-off equivalence with the new RTL's synthesis, RTL check, gate simulation of the bench on
       the ECO netlist, electrical, clocks, timing and the decks
     - SIGNOFF PASS, 30 checks passed
   * - spare check: spares in use off their tie and driving a load, the rest free
     - 31 in use, 1,103 free, every other spare input on its tie
   * - floorplan check's scan items: the new registers named outside the chains
     - 8 chains, 7,461 flops chained, 5 ECO registers named outside
   * - clock check with the new registers on their leaves
     - ``clk_core`` 3.355 / 0.408 ns at ss over 6,737 sinks, ``clk_reg`` 1.899 / 0.149 ns
   * - hand-off check: pins and outline of the LEF, SDC, the top in both modes, equivalence of the
       hand-off netlist with the new RTL
     - 169 passed, 0 failed; the LEF's outline (5004.8 x 1251.2 um) and 241 pins (311 shapes) equal
       to the frozen pin file of releases 1.2 and 1.3; the equivalence in about 9 min
   * - GDS XOR of every layer outside the router's against release 1.3
     - 37 of 37 equal; the router's layers that differ are the eight above


Test
----

In scan shift every clock port runs at 25 MHz, ``test_mode`` and ``scan_en`` are 1, the root gate is
forced on and the reset synchronizers are bypassed, so the resets are controlled from their ports.
From release 1.2 every other clock gate (one in front of each macro, 104 on register groups and their
copies in the layout) takes ``test_mode`` on its test enable as the root gate does, so it is open in
shift and in capture with ``test_mode`` at 1; the register gates are also open while their unit's
reset is asserted. A gate's enable is built from the same
load conditions that select its registers' data, and those are captured in the chains; where an
enable is wider than its registers' own conditions (a few gates take a simpler, earlier term), the
extra term is observed only through the registers it reaches, not through the gate.
The tester's budget is 10 ns each way. Each chain stays in one clock domain, so it needs no lockup
latch; the 63 synchronizer and free-running flops are on no chain. The chains of release 1.4 (run S20,
7,633 flops), each shifted intact through the final netlist by the project's scan check:

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Clock
     - Flops
   * - 0 to 4
     - ``clk_core``
     - 1,371 each
   * - 5
     - ``clk_adc``
     - 395
   * - 6
     - ``clk_reg``
     - 312
   * - 7
     - ``clk_sleep``
     - 71

Open items
----------

The block's open items are listed in the README with their figures. Those that concern the chip:

- A 4K restart locks later than two 2K symbols after burst start in most phases, as the
  specification derives; in 2K the worst restart phase locks exactly at the bound.
- The SRAM macros have a typical-only timing view, so every figure of a path through them is an
  estimate with a 10% derate.
- The resets and ``tuner_pwr_req`` have no arcs in the Liberty views: the chip must apply their
  maximum delays itself. The Liberty views are written from the ``func`` constraints and serve the
  top's ``shift`` reading as well.
- The sample-clock offset is corrected from the host's SCO register only.
- Release 1.3.1's five new registers are outside the scan chains, so its 31 spare cells in use are
  untested by scan (*Physical design*, Scan after a metal-only change), and its function is proved
  with ``scan_en`` and ``test_mode`` at 0 only.
- STATUS[7] does not report a context drop, a stop or a missed resume peak, and the ID register
  does not tell release 1.3.1 from 1.3.
