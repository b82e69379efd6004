E1: metal-only ECO rehearsal, a lost-lock bit in STATUS
========================================================

Run E1 made a functional change to the preliminary release 1.3 layout (commit 02aa232, with 63
spare groups) in the metal and via layers alone. The change is a sticky lost-lock bit, STATUS[7],
which is set in the core domain when ``locked`` falls and cleared when the host reads STATUS. It
lives on branch ``h15-trial`` (commit 6e86c82) and is not part of any release. Its bench,
``tests/eco/lost_lock_tb.sv`` (``make lost-lock-test`` on that branch), passes seven STATUS reads on
the changed RTL and fails two of them on release 1.2's ``sce_regs.sv``.

The stage ran as ``make metal-eco ECO_BASE=<base build>/flow ECO_RTL=<trial checkout>/design.json
ECO_OUT=build/eco-trial`` at commit 7846e2c and took 3 min 52 s. Its first run on this base
(commits 64458df and b1e3f8b) is described under First run below.

Change found and spares used
----------------------------

Synthesis of the changed RTL gave 47,265 cells. Against the base layout's netlist, the stage found
four new registers (``u_regs.locked_before``, ``lost_seen``, ``snapshot_hold[96]`` and
``status_lost``) and one changed end point, the D pin of ``u_regs.reg_rdata[7]``. The new function
of that pin is the old one with one more term, so the old net (``net9358``) was kept and only the
term was built. The patch took 23 of the 1,071 free spare cells: four dfrtp_1, six nand2_1, one
nor2_1, two a21oi_1, two o21ai_1, three inv_2 and five buf_8. Its 2:1 select mapped onto an o21ai_1
and nand2_1 pair, so no mux2_1 was used. Distances are Manhattan, from the spare to the drivers of
its inputs and the loads of its output.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 11 11

   * - Spares
     - Role
     - Place (um)
     - Nearest (um)
     - Farthest (um)
   * - spare_g074_dfrtp_1_1
     - register ``locked_before``, core clock
     - 2411.3, 756.2
     - 3.6
     - 299.7
   * - spare_g075_dfrtp_1_1
     - register ``lost_seen``, core clock
     - 2573.7, 756.2
     - 4.6
     - 164.2
   * - spare_g015_dfrtp_1_1
     - register ``snapshot_hold[96]``, core clock
     - 2577.8, 492.3
     - 6.9
     - 268.7
   * - spare_g077_dfrtp_1_1
     - register ``status_lost``, register clock
     - 2905.8, 756.2
     - 31.7
     - 244.3
   * - spare_g074_inv_2_7, spare_g074_a21oi_1_5, spare_g074_buf_8_8, spare_g075_nor2_1_5
     - the lost-lock term and ``lost_seen``, core domain
     - 2412.2 to 2571.9, 758.9
     - 3.6 to 7.8
     - 151.8 to 417.5
   * - spare_g015_nand2_1_4, spare_g015_o21ai_1_6
     - the select into ``snapshot_hold[96]``, core domain
     - 2573.7 to 2602.2, 492.3 to 495.0
     - 6.9 to 24.4
     - 106.8 to 417.5
   * - spare_g046_nand2_1_3, spare_g016_buf_8_8, spare_g078_nand2_1_3, spare_g078_buf_8_8, spare_g077_nand2_1_4,
       spare_g047_nand2_1_4, spare_g046_buf_8_8
     - ``status_lost`` set by a snapshot and cleared by a STATUS read, register domain
     - 2749.9 to 3093.0, 495.0 to 756.2
     - 13.3 to 94.0
     - 147.6 to 517.2
   * - spare_g047_inv_2_8, spare_g076_nand2_1_3, spare_g076_inv_2_7, spare_g076_a21oi_1_5, spare_g076_buf_8_8,
       spare_g077_o21ai_1_6
     - STATUS[7] into ``reg_rdata[7]``, register domain
     - 2743.4 to 2912.7, 671.8 to 758.9
     - 6.0 to 151.9
     - 15.1 to 186.1

Each new register was clocked from the nearest leaf of its own clock root:
``clknet_leaf_7_clk_core_tap_3_out`` (22.7 um from its nearest sink),
``clknet_leaf_6_clk_core_tap_4_out`` (44.5 um), ``clknet_leaf_2_clk_core_tap_4_out`` (37.2 um)
and ``clknet_leaf_8_clk_reg`` (178.4 um). The reset pins tap the nearest net of each domain's reset
tree.

Touched nets
------------

50 nets were routed anew: the 23 new ones, the four clock leaves above, the tie nets of the nine
groups that gave cells, and 14 base nets that gained a load (``_0647_``, the output of
``u_lock.locked``, ``u_regs.wake_lead_q[7]``, ``u_regs._0086_``, ``u_regs._0548_``, the reset nets
``net14879``, ``net15470``, ``net16279`` and ``net18857``, and ``net3733``, ``net3744``,
``net9358``, ``net15704``, ``net20958`` and ``net21210``), with 2 to 34 loads each. The router's
check found 0 markers and the antenna check 0 nets. The nine antenna violations that the new routes
had at first were cured by jumpers, with no diode.

Timing
------

Slacks in ns, on the stage's own extraction (maximum rules at ss_100C_1v60, minimum at
ff_n40C_1v95), from ``reports/endpoints.txt`` and ``reports/summary.txt``. The RESET_B rows are
recovery and removal checks.

.. list-table::
   :header-rows: 1

   * - End point
     - Setup ss
     - Setup ff
     - Hold ss
     - Hold ff
   * - ``locked_before`` D (spare_g074)
     - 11.401
     - 12.474
     - 1.030
     - 0.274
   * - ``lost_seen`` D (spare_g075)
     - 9.470
     - 11.862
     - 1.162
     - 0.326
   * - ``snapshot_hold[96]`` D (spare_g015)
     - 9.301
     - 11.830
     - 1.209
     - 0.345
   * - ``status_lost`` D (spare_g077)
     - 10.384
     - 12.461
     - 2.013
     - 0.537
   * - ``reg_rdata[7]`` D
     - 8.153
     - 14.589
     - 2.635
     - 0.711
   * - new registers' RESET_B, worst
     - 3.571
     - 7.653
     - 2.347
     - 0.796
   * - whole block, base
     - 0.959
     - 5.306
     - 0.580
     - 0.139
   * - whole block, ECO
     - 0.953
     - 5.306
     - 0.580
     - 0.139

Slew is not met. The stage's own check finds 10 pins over the 0.5 ns limit at ss on four nets,
each driven by an x1 spare over 160 to 270 um: the a21oi_1 into the o21ai_1 of ``reg_rdata[7]``
(1.29 ns), that o21ai_1 into ``reg_rdata[7]`` (1.09 ns), and the Q outputs of ``snapshot_hold[96]``
(0.76 ns) and ``status_lost`` (0.66 ns). The base has none. An x1 output of the kit reaches about
120 um at ss within the limit, and a group holds one buf_8 at a pitch of about 165 um by 87 um, so
for these four nets no free buf_8 lay within reach of the driver. The cause is the spare group's
mix, not the function: a stronger gate or a second buffer in each group, or groups closer
together, would let such a cone close.

First run
---------

The first run of the stage on this base failed both layout checks, so it was seen that they work.
The router's own antenna cure had inserted one diode (``ANTENNA_6`` in place of
``FILLER_221_5936``). The frame check named the added instances, and the XOR showed diff, licon1,
li1 and areaid.diode changed at (2741.8, 613.8) um, 8 of 33 layers. The router now cures antennas
with metal bridges alone (``eco_route_options`` in ``tools/tools.mk``). The second run (commit
b1e3f8b, 18 spares, no buffer) passed the XOR, the frame check and the equivalence, and its
sign-off run (``--only layout,decks,timing``) failed ``electrical`` on 28 slew pins at ss (worst
2.423 ns, ``spare_g015_o21ai_1_6/A2``) and 2 capacitance pins (74.87 fF on
``spare_g074_a21oi_1_5/Y``, limit 44.87 fF). It was stopped during ``drc`` to free its cores for
the run above. Commits a6073c3 and 7846e2c then placed the spares to keep nets short and added the
buffers.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-layers``, XOR of every layer below mcon
     - 33 passed, 0 failed
   * - ``eco-frame``, outline, pins and instances
     - 3 passed, 0 failed; 241 pins and 529,357 instances as in the base
   * - ``equiv-eco``, ECO netlist against the changed RTL
     - EQUIVALENT (exit 0) in 3 min 46 s, with ``scan_en`` and ``test_mode`` at 0, 1,174 idle spare
       and tie cells left out of the copy and 23 spares in use kept
   * - ``eco-signoff``, ``--only layout,timing``
     - SIGNOFF FAIL: 13 checks passed (placement, macros, grid, routing, antenna, power, ir, corners,
       parasitics, slack, clocks, sdc, exceptions); ``electrical`` failed on the 10 slew pins above
       (worst 1.234 ns at ``spare_g077_o21ai_1_6/A2``), ``constrained`` on 185 spare flops whose
       clock pins have no clock
   * - ``eco-frame-fault``, one pin moved by 0.46 um
     - fails as it should on ``adc_i[0]``
   * - ``eco-layers-fault``, one cell moved by one site
     - fails as it should on a scratch copy of release 1.2 with 18 spare groups (19 of 33 layers
       equal, a clkbuf_16 moved); the first run's diode failed it too

The 33 layers compared are every layer that the base or the ECO GDS holds below mcon: diff, tap,
the wells and their pins, poly and its markers, licon1, li1 (drawing, pin and label), npc, the
implants (nsdm, psdm, hvtp), the mask-add and mask-drop layers, the area and text markers and the
boundaries. Each XOR was empty, li1 included. Each new connection lands an mcon via on an li1 pin,
and the via's li1 enclosure is drawn on li1, but every enclosure of this run lay inside its pin, so
the li1 layer did not change. That was seen here, not proved for every pin of the kit: a via that
the router places partly outside a pin would show as an li1 difference and fail the check.

Open
----

The ECO is not signed off. Its slew misses above need a stronger spare mix or a denser grid of
groups, which is a matter for the base, and the stage lists the nets that no buf_8 could take.
``constrained`` fails on the 185 unused spare flops (189 in the base, less the four used), whose
clock pins are tied low and so have no clock. The base has the same 189 flops, so it can be
expected to fail that check the same way; that was reasoned here, not run on the base. Where the
sign-off should take tied spare flops is open for the base's own run.

Not checked
-----------

The trial bench runs on the RTL only. The ECO netlist was not simulated, and its function rests on
the equivalence, with ``scan_en`` and ``test_mode`` at 0: a tapped base net is equal in function
only in that mode, so the ECO in test mode is unchecked. The new registers are plain dfrtp_1
spares, outside the scan chains, and the scan check was not run on the ECO. The sign-off's drc and
lvs ran only on the second run's ECO, where lvs passed (10 of 10) and drc was stopped. Its function
and logic groups and the hand-off views were not run on the ECO. The change was found by random
patterns (16,384), with any end point that reads a new register taken as changed. A change that
reads no new register and shows only on rarer patterns would be missed by the stage and caught by
the equivalence.
