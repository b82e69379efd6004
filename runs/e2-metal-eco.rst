E2: the lost-lock flag in metal, slew fixed in the mapper
===========================================================

Run E2 is the metal-only change of release 1.3.1 on the release 1.3 base: the sticky lost-lock flag
STATUS[7] (*Baradero-SCE interface*, Lost-lock flag). The base is release 1.3 rebuilt by ``make
release-base`` from commit 48f8138 with its own make files; its final DEF has the SHA-256 of sign-off
run S14's (``047b55ec...dfd4e1``), and the rebuild took 217 s. In record E1 the trial change broke the
0.5 ns slew limit at ss on 20 pins of seven nets, because x1 spares and tapped base registers drove
140 to 350 um of new wire while 119 buf_8 spares stayed free. This record gives the attempts that
moved the fix into the mapper, before routing, and the run that passed.

Attempts
--------

Each attempt is ``make metal-eco`` on the same base. "Estimate" is the mapper's slew at ss from
placement, "routed" the slew at ss on the stage's own extraction after routing. The first three ran
on the first form of the RTL change, in which the lock detector itself gave a ``lock_lost`` pulse.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 44

   * - Attempt
     - Mapper
     - Spares
     - Result
   * - 0
     - record E1's: nearest spare of each kind, buffers after the fact
     - 26
     - routed: 18 pins on 7 nets over 0.5 ns, worst 0.98 ns
   * - 1
     - a group chosen for each end point's cone first, then its cells; local moves on a cost of
       estimated slew, wire and buffers; a buf_8 near the driver of every net over 0.35 ns
     - 30
     - estimate: 6 nets over 0.45 ns, worst 0.917 ns; routed: 16 pins on 3 nets over, worst 0.742 ns;
       the sign-off's electrical check failed on 16 pins (worst 0.730 ns)
   * - 2
     - as 1, with the tapped base nets' wire in the cost
     - 31
     - routed: 10 pins on 2 nets over, worst 0.739 ns at ``u_lock._0035_`` (a nand3_1)
   * - 3
     - as 2, on the RTL whose register block finds the loss from ``locked``, the three lock-state
       bits and the context drop
     - 37
     - estimate: 4 nets over 0.45 ns: ``wake_lead_q[7]`` 0.672, ``net9357`` 0.618, lock-state bit 1
       0.559 and an o21ai_1 0.556 ns; not routed
   * - 4
     - the RTL reads lock-state bit 0 with ``locked`` low; the kept term of ``reg_rdata[7]`` still
       taken from the new netlist's cone
     - 33
     - estimate: 5 nets over, worst ``wake_lead_q[7]`` 0.898 ns, because synthesis merged the read of
       STATUS[7] with that of WAKE_LEAD[7]; not routed
   * - 5
     - the kept term built from the new register and two base functions (the read strobe and the
       address decode); a weak base function also tried in the opposite sense through a spare inverter
     - 33
     - estimate: 2 nets over, lock-state bit 0 from an inv_1 at 0.487 and ``net9357`` (the old read
       function, a clkbuf_1) at 0.478 ns; not routed
   * - 6
     - a base driver's input slew taken one stage back instead of the 0.5 ns limit
     - 31
     - estimate: 2 nets over, ``net9357`` 0.617 and ``u_regs._0060_`` (an and3_4 whose pins span
       540 um) 0.513 ns; not routed
   * - 7
     - tapped base nets on their routed wire capacitance from the base's SPEF at ss, each new load
       a branch from the nearest pin
     - 31
     - estimate: worst 0.499 ns (``net9357``); routed by hand past the bound: worst 0.453 ns, no pin
       over; estimate minus routed -0.069 to +0.046 ns over 52 nets

The attempts that were not routed stopped at the estimate; attempt 7 was routed by hand past its
0.45 ns bound to see the routed figures. Its estimates lay within -0.069 and +0.046 ns of the routed
slews, and the net nearest the limit was estimated 0.046 ns high, so the stage's bound became the
0.5 ns limit itself (``eco_slew.py``); the routed comparison after the stage and the sign-off judge
the limit again.

Causes and what a later base needs
----------------------------------

Three causes made attempts 0 to 6 miss, and each fix is in the mapper or in the form of the RTL,
not in the base:

* The spare groups stand 166 um apart along the band and 87 um across it, and no group stands in
  the core clock trunk's column, where the lock detector's logic lies: its nets are 105 to 125 um from
  the nearest group, beyond the reach of an x1 driver at ss. The register block now finds the loss
  from signals that are strong (``locked``, an sdfrtp_4; the context drop, an sdfrtp_4) or already
  routed to it (lock-state bit 0).
* Synthesis merges the read of a new STATUS bit with another register's read of the same bit, so a
  term taken from the new netlist rebuilt WAKE_LEAD[7]'s read path. The kept term is now built
  from the new register and the base's own read strobe and address decode.
* A bounding-box wire model read an and3_4 whose pins span 540 um as 0.106 pF where the base's
  extraction gives 0.032 pF of wire, and a 0.5 ns input slew on every base driver overstated weak
  drivers; both now come from the base (its SPEF and one stage back).

The change's tightest net is the base's read path into ``reg_rdata[7]``: a clkbuf_1 whose flop lies
70 um from the nearest group routed to 0.453 ns. A later base would give the register interface a
group within about 40 um of its read flops, and a group in the clock trunk's column, with its cells
kept clear of the trunk's own wiring.

The run
-------

The final mapping is that of attempt 7 (the same ``plan.txt``). Spares in use by kind: five
dfrtp_1 (``drop_before``, ``locked_before``, ``lost_seen`` and ``snapshot_hold[96]`` on the core
clock, ``status_lost`` on the register clock), six nand2_1, four inv_2, three o21ai_1, two nor2_1,
one a21oi_1 and ten buf_8. 62 nets were routed anew: 31 new ones, 21 base nets tapped (five of them clock leaves) and the tie
nets of the groups that gave cells.
The router found 0 markers and the antenna check 0 nets. Setup and hold at both corners equal the
base's (+0.791 / +0.626 ns at ss, +5.294 / +0.153 ns at ff on the stage's own extraction), and the
stage's own electrical report lists no slew, capacitance or fanout miss.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Estimate (ns)
     - Routed (ns)
   * - ``net9357`` (base read path into ``reg_rdata[7]``)
     - clkbuf_1
     - 0.499
     - 0.453
   * - ``eco_net_8``
     - nand2_1, spare
     - 0.373
     - 0.355
   * - ``u_regs._0060_`` (base address decode)
     - and3_4
     - 0.346
     - 0.365
   * - ``eco_net_18``
     - o21ai_1, spare
     - 0.322
     - 0.391
   * - ``_0647_`` (``u_lock.locked``)
     - sdfrtp_4
     - 0.333
     - 0.333

.. image:: e2-eco-region.png
   :width: 640
   :alt: the change's region of the layout, its touched nets highlighted

The picture (``make eco-picture`` on run S17's build) shows the change's region between the first
two pairs of state memories, with the touched nets and the spares in use highlighted.

The sign-off's view of the same change is record S17 (runs S16 and S17).
