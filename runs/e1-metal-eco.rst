E1: metal-only ECO rehearsal, a lost-lock bit in STATUS
========================================================

Run E1 made a functional change to the release 1.3 layout (L23, the layout of commit 48f8138) in the
metal and via layers alone. The change is a sticky lost-lock bit, STATUS[7], which is set in the core
domain when ``locked`` falls and cleared when the host reads STATUS. It lives on branch
``h15-trial`` (commit 2f842f1, the change itself in 6e86c82) and is not part of any release;
``runs/e1-trial-change.patch`` holds its RTL and bench as ``git diff 552cbd5 h15-trial -- rtl tests``
wrote it, so that the rehearsal can be repeated from this repository by applying it to a scratch
checkout (the branch's make target that runs the bench in the simulator is left out). Its own bench,
``tests/eco/lost_lock_tb.sv`` (``make lost-lock-test`` on that branch), passes seven STATUS reads on
the changed RTL and fails two of them on release 1.2's ``sce_regs.sv``.

The stage ran as ``make metal-eco ECO_BASE=<release build>/flow ECO_RTL=<trial checkout>/design.json
ECO_OUT=<folder>`` with the scripts of commit 48f8138 and took 3 min 12 s. Its base is a scratch
build of commit 48f8138, whose final DEF equals that of the release run S14.

Change found and spares used
----------------------------

Against the base layout's netlist the stage found four new registers (``u_regs.locked_before``,
``lost_seen`` and ``snapshot_hold[96]`` on the core clock, ``status_lost`` on the register clock) and
one changed end point, the D pin of ``u_regs.reg_rdata[7]``, whose new function is the old one with
one more term; the old net was kept and only the term was built. The patch took 25 of the 1,134 free
spare cells: four dfrtp_1, six nand2_1, one nor2_1, two a21oi_1, two o21ai_1, three inv_2 and seven
buf_8. The 2:1 select into ``snapshot_hold[96]`` mapped onto a nand2 and o21ai pair, so no mux2_1
was used. Distances are Manhattan, from the spare to the drivers of its inputs and the loads of its
output.

.. list-table::
   :header-rows: 1
   :widths: 34 34 14 9 9

   * - Spares
     - Role
     - Place (um)
     - Nearest (um)
     - Farthest (um)
   * - spare_g044_dfrtp_1_1, spare_g075_dfrtp_1_1, spare_g074_dfrtp_1_1
     - registers ``locked_before``, ``lost_seen``, ``snapshot_hold[96]``, core clock
     - 2411 to 2578, 669 to 756
     - 2.7 to 35.4
     - 89.4 to 171.1
   * - spare_g042_dfrtp_1_1
     - register ``status_lost``, register clock
     - 2910, 669
     - 9.6
     - 240.5
   * - spare_g044_a21oi_1_5, spare_g044_inv_2_7, spare_g044_nand2_1_3, spare_g075_nor2_1_5,
       spare_g075_o21ai_1_6, spare_g075_nand2_1_4
     - the lost-lock term, ``lost_seen`` and the select into ``snapshot_hold[96]``, core domain
     - 2571 to 2608, 669 to 759
     - 2.7 to 36.4
     - 93.9 to 265.9
   * - spare_g042_nand2_1_3, spare_g077_nand2_1_4, spare_g076_nand2_1_3
     - ``status_lost`` set by a snapshot and cleared by a STATUS read, register domain
     - 2762 to 2938, 669 to 756
     - 13.3 to 97.2
     - 189.0 to 344.5
   * - spare_g043_o21ai_1_6, spare_g043_inv_2_8, spare_g043_nand2_1_4, spare_g016_a21oi_1_5,
       spare_g016_inv_2_7
     - STATUS[7] into ``reg_rdata[7]``, register domain
     - 2737 to 2768, 495 to 582
     - 6.0 to 104.1
     - 86.4 to 351.6
   * - seven buf_8 (groups 016, 042, 043, 044, 074, 075 and 076)
     - drivers of the nets over 120 um
     - 2420 to 2917, 495 to 759
     - 7.8 to 191.1
     - 171.1 to 351.6

Each new register takes the nearest leaf of its own clock root: ``clknet_leaf_5_clk_core_tap_4_out``
(3.2 um from its nearest sink), ``clknet_leaf_9_clk_core_tap_4_out`` (44.0 um),
``clknet_leaf_6_clk_core_tap_3_out`` (14.1 um) and ``clknet_leaf_9_clk_reg`` (151.5 um). The reset
pins tap the nearest net of each domain's reset tree.

Touched nets
------------

52 nets were routed anew: the 25 new ones, the four clock leaves above, the tie nets of the eight
groups that gave cells, and 15 base nets that gained a load (among them ``_0647_`` from
``u_lock.locked``, ``u_regs.wake_lead_q[7]``, ``u_regs._0086_``, ``u_regs._0043_``, ``net9357`` and
the reset nets). The router's check found 0 markers and the antenna check 0 nets; antennas are cured
with metal bridges alone, so no diode is added.

Timing
------

Slacks in ns of the change's end points, on the stage's own extraction (maximum rules at
ss_100C_1v60, minimum at ff_n40C_1v95); the RESET_B rows are recovery and removal.

=============================================  ========  ========  =======  =======
End point                                      Setup ss  Setup ff  Hold ss  Hold ff
=============================================  ========  ========  =======  =======
``locked_before`` D (spare_g044)               11.197    12.391    0.813    0.207
``lost_seen`` D (spare_g075)                   9.972     12.055    1.404    0.362
``snapshot_hold[96]`` D (spare_g074)           9.662     11.880    1.437    0.375
``status_lost`` D (spare_g042)                 11.170    12.647    1.642    0.458
``reg_rdata[7]`` D                             8.699     14.714    2.230    0.633
new registers' RESET_B, worst                  3.179     7.490     1.993    0.695
whole block, base and ECO                      0.791     5.294     0.626    0.153
=============================================  ========  ========  =======  =======

Slew is not met. The stage's own check finds 20 pins over the 0.5 ns limit at ss on seven nets,
against none in the base: the a21oi_1 of group 044 into the nor2 and o21ai of group 075 (0.95 ns
over 145 um of wire), ``u_regs.wake_lead_q[7]``'s Q with its new load 171 um away (0.66 ns), the
o21ai_1 into ``reg_rdata[7]`` (0.63 ns), the a21oi_1 of group 016 (0.60 ns) and ``u_regs._1145_``
into a buf_8 (0.54 ns). An x1 output of the kit reaches about 120 um at ss within the limit. Each
group now holds a buf_8, but the change's cone spans about 530 by 260 um of the register interface,
which lies along the band, and the buffers within reach of two drivers were already taken. A round
that repaired the routed nets with the nearest free spare buffer was tried and taken back: with the
near buffers taken it chained buffers 200 um and more away and made the worst slew 4.6 ns.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-layers``, XOR of every layer but mcon, met1 to met4 and their vias
     - 37 passed, 0 failed
   * - ``eco-layers-fault``, one cell moved by one site
     - fails as it should (diff.drawing 65/20)
   * - ``eco-frame``, outline, pins and instances against the base DEF
     - 3 passed, 0 failed; 241 pins and 531,999 instances as in the base
   * - ``eco-frame-fault``, one pin moved by 0.46 um
     - fails as it should on ``adc_i[0]``
   * - ``equiv-eco``, ECO netlist against the changed RTL
     - EQUIVALENT (exit 0) after 120 to 180 s of its 3,600 s budget, with ``scan_en`` and
       ``test_mode`` at 0; the idle spare and tie cells are left out of the copy, the 25 in use kept
   * - ``equiv-eco`` with one nand2 of the ECO netlist changed to a nor2
     - NOT-EQUIVALENT (exit 1), as it should
   * - ``eco-signoff``, ``--only layout,timing``
     - SIGNOFF FAIL: 14 checks passed (placement, macros, grid, routing, antenna, power, ir,
       corners, parasitics, slack, clocks, constrained, sdc, exceptions); ``electrical`` failed on 20
       slew pins at ss and 3 at tt (worst 0.929 ns at ss and 0.541 ns at tt on
       ``spare_g075_nor2_1_5/B``)

The 37 layers compared are every layer that the base or the ECO GDS holds apart from the router's:
diff, tap, the wells and their pins, poly and its markers, licon1, li1 (drawing, pin and label), npc,
the implants, the mask-add and mask-drop layers, the area and text markers, the boundaries, and
via4 and met5 with their pins and labels, which hold the supply straps. Every XOR was empty, li1
included. Each new connection lands an mcon via on an li1 pin, whose li1 enclosure is drawn on li1;
every enclosure of this run lay inside its pin, so li1 did not change. That was seen here, not proved
for every pin of the kit: a via placed partly outside a pin would show as an li1 difference and fail
the check.

First runs
----------

On the preliminary layout of commit 02aa232 the first run of the stage failed both layout checks,
so it was seen that they work: the router's antenna cure had inserted a diode, which the frame check
named and the XOR showed on diff, licon1, li1 and areaid.diode. The router now cures antennas with
metal bridges alone (``eco_route_options`` in ``tools/tools.mk``). The later runs there broke the
slew limit on four nets driven by x1 spares over 160 to 270 um, because buf_8 stood only in every
other column; every group now holds one (record L23, commit 9b860d2).

Not checked
-----------

The trial bench runs on the RTL only. The ECO netlist was not simulated, and its function rests on
the equivalence with ``scan_en`` and ``test_mode`` at 0: a tapped base net is equal in function only
in that mode, so the ECO in test mode is unchecked. The new registers are plain dfrtp_1 spares,
outside the scan chains, and the scan check was not run on the ECO. The sign-off's decks (drc,
lvs), function and logic groups and the hand-off views were not run on the ECO. The change was found
by random patterns (16,384), with any end point that reads a new register taken as changed; a change
that reads no new register and shows only on rarer patterns would be missed by the stage and caught
by the equivalence.
