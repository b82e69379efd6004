L23: the layout of release 1.3, with frozen pins and spare cells
================================================================

L23 is the layout of release 1.2's netlist with its pins placed from the pin file of release 1.2
and 126 spare groups (1,260 cells) fixed on their grid before placement. The first layouts with the
spare cells in missed the core clock's skew after routing, and the changes below brought it back.
Every trial ran the flow from the floorplan or the clock tree stage to the final database in a
scratch build with four threads. Clock figures are the final stage's, on the router's own
extraction at ss, which reads about 10% more capacitance than the sign-off's (record H1).

The clock tree
--------------

With the groups in, the sinks of the core clock spread 70 um further east and west (850 to 4,208 um
against 786 to 4,141 um in L21), and the far east first-level trunk branch routed 1,348 um against
1,119 um in L21, with a detour 85 um north of the band's centre, where the middle row of groups
stood beside the root's cells. After routing its slew was 0.503 ns at ss, and the ECO stage's clock
repeater on it made the east taps 0.27 ns late. Two top-row memory gates, which the placer had put
among the logic of their enables about 300 um from the macros' clock pins, drove those pins with 0.47
to 0.50 ns, and their repeaters made the macros the latest sinks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow at global route (edges)
     - ECO clock repeaters
     - ``clk_core`` at ss, insertion / skew (ns)
   * - a
     - spare groups in, middle row on the band's centre line
     - 150
     - trunk ``0_3``, ``u_state_mem2``'s gate
     - 3.439 / 0.673
   * - b
     - middle row 45 um off the centre line
     - 159
     - the same two
     - 3.425 / 0.661
   * - c
     - and a clkbuf_16 halfway on each first-level branch longer than 700 um
     - 135
     - ``u_state_mem0``'s and ``u_state_mem2``'s gates
     - 3.503 / 0.554
   * - d
     - and each memory gate 8 um west of its macro's clock pin
     - 131
     - none
     - 3.406 / 0.453
   * - e
     - and the spare clock pins tied, and the wide rule off the nets below the trunk (record L22)
     - 59
     - none
     - 3.423 / 0.395
   * - f
     - and a buf_8 in every group, the kinds alternating across the band, the end columns' middle
       groups on the centre line
     - 75
     - none
     - 3.354 / 0.407
   * - L23
     - and the ECO stage's slew and capacitance repair with 10% of the limit kept free
     - 75
     - none
     - 3.354 / 0.407

Trial e, built from commit 101f245 in a clean checkout, gave SIGNOFF PASS with 29 checks, but the
spare check failed on it: 16 port buffers at the east edge lay up to 117.6 um from a group's centre,
in the gap that the stepped middle row leaves in the last column, so the end columns keep that
group on the centre line. The ECO rehearsal on trial d's layout then broke the slew limit on nets
driven by x1 spares (record E1), so every group got a buf_8 (trial f). A clean checkout of trial f
(commit 9b860d2) failed the sign-off's electrical check on one net, ``u_time_filter._12988_``, at
0.509 ns against 0.5 at ss, which the final stage's own extraction read under the limit. The ECO
stage now counts a pin over 0.45 ns as a miss and repairs with a 10% slew and capacitance margin: it
found four such pins on trial f's layout and none after, and the sign-off's electrical check then
passed (19 of 19). That layout is L23, of commit 48f8138.

The tree stage adds the two repeaters and evens the taps and feeds out at about 3.3 ns (the estimate
after placement), because the far branches' gates come out latest. The free-running flops' delay
chain (0.57 ns a step) ends about 0.2 ns after the gated sinks' mean and within the skew budget after
routing.

Routing overflow with the spare cells
-------------------------------------

Trial e's global route left 59 edges over by one track each (48 entries in the congestion report),
and L23's 75, with detailed routing clean in both. Trial e's flow with the spare groups left out (a
scratch run with no grid point) left 54 edges, and the router's count moves by about ten between nearly equal runs (record
L22), so the spare cells add no overflow that these runs can tell from that spread. Four of the 48
entries lie within two gcells of a spare cell. Trial e's entries stand where record L22 found them: 21 at the
mouth of the 60 um channel between ``u_state_mem4`` and ``u_state_mem5`` (x 3,200 to 3,300 um, at the
band's south edge), 6 in front of ``u_state_mem1``'s pin edge, 9 in the rotator and Farrow logic
(x 1,100 to 1,600 um), 7 near tap 4 (x 2,700 to 2,800 um) and 5 in the time filter at x 3,100 to
3,200 um. Each is signal wiring through logic placed at full density next to a macro's pins.

Screens of 30% density over the mouths of the three channels on both edges of the band, 100 um deep
and 40 um wider than each channel, during global placement only, left 73 edges on trial e and were
taken back out.

Not checked
-----------

The clock figures of the trials are the final stage's own; only L23 went through the sign-off and
the project's clock check (see record S14). The count of the spare-free run comes from one run.
