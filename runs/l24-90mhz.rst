L24 to L34: timing at 90 MHz
============================

Release 1.4 runs ``clk_core`` at 11.111 ns. The constraints follow the core period where a figure is
derived from it (the crossings' maximum delays and the scan ports' ``func`` budget, a quarter of the
period); the port budgets stay in ns, setup uncertainty stays 0.4 ns and hold 50 ps. Runs L24 to L34
took release 1.3.1's flow to the new period, first on release 1.3.1's RTL, then on release 1.4's.

Placed timing
-------------

Run L24 laid out release 1.3.1's RTL under the 90 MHz constraints (commit 4408506). Synthesis now
works to the 11.111 ns period, and placement at ss, with ideal clocks, left every path class met
(``make path-classes CLASSES_STAGE=place``; worst slack and endpoints within 1.5 ns of failing):

.. code-block:: text

    func, place:
     worst ns  paths  class
        0.134      6  register: u_farrow to u_rotator
        0.347    262  register: u_farrow to u_farrow
        0.367     37  register: u_freq_interp to u_freq_interp
        0.431     96  register: u_gi_corr to u_gi_corr
        0.466    117  register: u_rotator to u_rotator
        0.470     41  register: u_sequencer to u_sequencer
        0.512    124  register: u_time_filter to u_time_filter
    shift, place:
        0.961     18  input port: port rst_core_n to u_farrow
        1.313      8  input port: port rst_adc_n to u_adc_fifo

The Farrow's adder path, +0.989 ns at 75 MHz and foreseen at about -1.2 ns at 90 MHz by scaling,
came out at +0.347 ns, since synthesis builds it for the shorter period. No memory path (the
per-carrier update's half-cycle reads included), clock gate or port path lay within 1.5 ns of
failing at placement. After the clock tree, with propagated clocks and the port budgets counted from
the mean arrival, the worst ``func`` class was ``u_equalizer`` at +0.493 ns, and again no memory,
gating or port path came within 0.6 ns. No pipeline stage was added: the sample latency stays at 10
core cycles, no multicycle path was written, and the restart figures in samples are release
1.3.1's.

The one failing class
---------------------

After the clock tree stage of L24, the ``shift`` mode's reset path from ``rst_adc_n`` missed its
10 ns bound on 474 endpoints of the elastic buffer's write side, by up to 3.204 ns:

.. code-block:: text

    Startpoint: rst_adc_n (input port)
    Endpoint: u_adc_fifo.u_wr_rst.release_q$_DFF_PN0_ (recovery check against rising-edge clock clk_adc)
         1.80 ^ _1228_/X (sky130_fd_sc_hd__o21a_4)            x 2981 um
         6.31 v u_adc_fifo._1095_/Y (sky130_fd_sc_hd__mux2i_4) x 615 um
        10.24 ^ u_adc_fifo._1097_/Y (sky130_fd_sc_hd__nor2_1)  x 2898 um
        13.68 ^ u_adc_fifo.u_wr_rst.release_q$_DFF_PN0_/RESET_B x 594 um
        -3.21   slack (VIOLATED)

Placement had put the write side's reset synchronizers beside the read side's at x 2770 um, with the
gate that joins the two resets, and the path met its bound by 6.1 ns there. The clock tree stage
moves every adc flop that lies more than 1 mm from the adc logic to the west, with the one cell
behind it; it took the synchronizers and their test-mode bypass mux to x 600 um and left the shared
gate at x 2900 um, so the path crossed the die three times. The stage now leaves a flop in place
when its reset is driven from more than 1 mm away (commit 31f4683). In L25 no adc flop moved, the
adc tree reached the synchronizers where they stand (1.479 ns insertion and 0.088 ns skew at ss in
the final stage, against 3.0 and 0.5 ns), and the path crossed the die once.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Result
   * - L24
     - release 1.3.1's RTL, 90 MHz constraints
     - placed +0.134 ns; after the clock tree -3.204 ns (``shift``, ``rst_adc_n``); stopped at global
       route (-2.640 ns)
   * - L25
     - the adc move keeps far-reset flops
     - routed (flow) setup +0.393 ns, hold +0.149 ns; GR 71 edges over; sign-off timing, layout and
       frozen groups: setup +0.597 ns, hold +0.141 ns, power 56.885 mW, IR pass, frozen 4 of 4; the
       timing group with the core at 13.333 ns: setup +1.218 ns, 8 checks passed
   * - L27
     - two more spare groups (register port, trunk column)
     - routed setup +0.922 ns, hold +0.137 ns; GR 106 edges over; register group 34.1 um from the read
       flops' middle; no core clock root, trunk, tap or gate wire over the trunk-column group
   * - L28
     - release 1.4's RTL with the core rate field
     - placed +0.278 ns; routed setup +0.790 ns, hold +0.138 ns; GR 130 edges over; utilization at
       the floorplan 47.08%
   * - L29
     - L28, placement density 0.55 in place of 0.60
     - GR 83 edges over, still in one cluster at the fourth macro column's west end (trial, global
       route only)
   * - L30
     - L28, density screens 90 um deep in place of 30 um
     - GR 107 edges over, the cluster moved north of the band's centre line (trial)
   * - L31
     - L29 and L30 together
     - GR 84 edges over, two clusters at the same column (trial)
   * - L32
     - L28, synthesis for area
     - utilization 47.01% against 47.08%, placed setup +0.086 ns against +0.278 ns (trial, placement
       only); not taken
   * - L33
     - release 1.4's RTL with the correlator and sequencer corrections
     - placed +0.238 ns; the read flops moved, and the register group lay 81.4 um from their middle
       (check-spares failed); not routed further
   * - L34
     - the register group's point moved to the read flops of this RTL
     - see record S19

Global route
------------

The global route of every run leaves 70 to 130 gcell edges over the router's adjusted capacity by
one or two tracks, all with free tracks, and detailed routing is clean (0 markers). The edges
gather in one cluster at the west end of the fourth macro column (x 3,100 to 3,400 um), on either
side of the band's centre line, where the time filter's logic for its state memories 2 and 4 meets
the repair buffers of the long band nets (``make -f scripts/overflow.mk overflow-map``: in L28, 102
of 117 edges in that cluster, 614 time-filter and 895 buffer nets through them). Release 1.3 had 75
such edges. Lower density (L29) and deeper screens (L30, L31) moved the cluster without clearing it,
so the edges are listed with this cause rather than removed.
