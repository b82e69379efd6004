P2: power split of release 1.1
==============================

Release 1.1 (commit c7402f7, layout L20, run S10) draws 97.1 mW in the sign-off's workload run at
tt_025C_1v80. Of that, 40 mW is the 5 mW for each active SRAM that the IR-drop limit assumes and the
sign-off adds to each of the eight macros, whatever they do. The design's own share is 57.1 mW. This
record splits those 57.1 mW by group, unit and clock tree level, and measures how often each macro
is accessed and each register loads, as the reason for gating the memories' clocks and idle
registers and as an estimate of where 27 mW can come from.

Method
------

Power comes from S10's own per-instance table (final netlist, tt parasitics, activity of the
workload run on the final netlist). Groups are those of the sign-off: macros first, then the cells
that drive a clock, then registers, then the rest. The script stops unless each group's sum
matches the report's figure to 0.001 mW. Clock trees are traced in the final netlist from each port
through every buffer, inverter and clock gate to the sinks. The trace finds the same 438 cells as the
sign-off's clock group. Top-level cells outside the trees (the resizer's buffers) are counted with
the unit that most of their loads belong to.

Access and load shares come from a simulation of the release RTL. Yosys (read, proc, opt, memory,
flatten, opt) turns each register with an enable into a ``$dffe`` or ``$adffe`` cell, and a script
puts a counting probe beside every register cell and every macro's port 0. The probe counts the
active edges of the register's own clock and those at which it loads (enable or synchronous reset
active, asynchronous reset inactive). A register with no enable therefore loads at every edge of
its clock. The probed netlist ran the locked bench's ``workload`` run in Verilator with the kit's
SRAM model and seed 1, and passed with 0 errors.

The what-if reruns OpenROAD's power on S10's final netlist, parasitics and activity, with each
macro's ``clk0`` at its access rate and each register's clock pin at its group's load share. That is
an ideal gate at every register, with no cost for the gates and the tree left as it is.

::

    make -f scripts/power_split.mk power-split power-split-faults

``scripts/power_split.py`` generated every table below from S10's sign-off folder and the
simulation's counts. A second run from an empty build folder gave the same counts and tables. It
takes about three minutes on two cores, most of it in building the simulation.

Split by group
--------------

============================ ======== ========= ======= ===== =====
Group (mW)                   Internal Switching Leakage Total Share
============================ ======== ========= ======= ===== =====
Macros (Liberty view)        16.57    0.00      0.14    16.72 29.3%
Sequential                   25.04    0.16      0.00    25.20 44.1%
Clock network                1.98     10.47     0.00    12.44 21.8%
Combinational                0.88     1.86      0.00    2.74  4.8%
Design's own                 44.47    12.49     0.14    57.10 100%
Active SRAM allowance, 8 x 5                            40.00
Sign-off total                                          97.10
============================ ======== ========= ======= ===== =====

Each macro's Liberty view draws 2.07 mW of internal power, all of it on ``clk0``, whose internal
power is the same with ``csb0`` high or low. The macros' view thus costs the same in an idle cycle
as in an access. The sequential group is mostly the flops' own clock pins (see the what-if below).
The clock network's power is mostly the switching of its nets.

Split by unit
-------------

===================== ======= ====== ========== ===== ============= =====
Unit (mW)             Cells   Macros Sequential Clock Combinational Total
===================== ======= ====== ========== ===== ============= =====
``u_time_filter``     9,783   12.54  3.96              0.20         16.70
top-level clock trees 437                       12.43               12.43
``u_gi_corr``         8,805   4.18   5.67              0.26         10.11
``u_farrow``          9,871          2.98              1.01         3.99
``u_cpilot``          8,604          3.22              0.16         3.37
``u_freq_interp``     4,925          2.96              0.18         3.14
``u_rotator``         6,332          1.36              0.29         1.65
``u_sequencer``       3,534          1.41              0.15         1.56
``u_regs``            2,659          1.19              0.09         1.28
``u_adc_fifo``        2,119          0.96              0.12         1.08
``u_equalizer``       2,811          0.87              0.16         1.03
``u_lock``            1,504          0.60              0.01         0.61
other                 465,636        0.03       0.02  0.10          0.15
===================== ======= ====== ========== ===== ============= =====

The cell counts hold the top-level buffers counted with each unit (0.01 to 0.49 mW a unit). The
row "other" is the fill and tap cells, the root gate, the clock control and the reset
synchronizers.

Clock trees by level
--------------------

Level 0 is the port's net, driven by the chip, whose power is not in the table. A level's power is
its cells' internal and leakage power and the switching of the nets they drive, so the sinks' pin
capacitance is counted at the level that drives them.

===== ===== ============================================ ===== ========================
Level Cells Cells                                        mW    Sinks
===== ===== ============================================ ===== ========================
1     1     clkinv_8                                     0.03
2     1     clkinv_16                                    0.01
3     2     root gate (sdlclkp_4), free-clock delay      0.02
4     5     4 clkbuf_16, 1 delay                         0.18
5     5     4 clkbuf_16, 1 delay                         0.15
6     9     clkbuf_16, clkbuf_8, clkbuf_2, 1 delay       0.26
7     27    buffers and inverters, 1 delay               0.76  5 registers
8     61    mostly clkinv_16                             1.76  615 registers
9     82    mostly clkinv_16                             3.42  1,660 registers, 2 macros
10    121   mostly clkinv_16                             4.19  3,734 registers, 6 macros
11    8     5 inv_12, 3 buf_1 dummy loads                0.31
12    38    mostly clkinv_8                              0.77  713 registers
===== ===== ============================================ ===== ========================

That is ``clk_core`` (360 cells, 11.87 mW, 9.99 mW of it net switching). The root gate sits at level
3, behind the port's inverter pair, so 11.81 mW lies below it. The cells that drive sinks directly
are 231 of the 360 and carry 7.46 mW. ``clk_adc`` has 17 cells in four levels (0.32 mW, 411
registers), ``clk_reg`` 51 in seven (0.26 mW, 308 registers) and ``clk_sleep`` 10 in six (under
0.01 mW, 75 registers).

Macro access
------------

The run has 246,510 core cycles. The access rate is the share of core cycles with ``csb0`` low,
counted in the simulation, and lies within 0.01 point of the ``csb0`` duty in S10's activity.

============================== =========== ================== ===========================
Macro                          Access rate Writes of accesses ``web0`` low (S10 activity)
============================== =========== ================== ===========================
``u_gi_corr.u_corr_mem0``      10.42%      52.2%              10.42%
``u_gi_corr.u_corr_mem1``      10.42%      47.8%              10.42%
``u_time_filter.u_state_mem0`` 1.58%       71.2%              1.12%
``u_time_filter.u_state_mem1`` 1.58%       71.2%              1.12%
``u_time_filter.u_state_mem2`` 1.57%       71.3%              1.12%
``u_time_filter.u_state_mem3`` 1.58%       71.2%              1.12%
``u_time_filter.u_state_mem4`` 1.58%       71.2%              1.12%
``u_time_filter.u_state_mem5`` 1.57%       71.3%              1.12%
============================== =========== ================== ===========================

The two correlator macros share one write enable, so ``web0`` is low in both during a write to
either one, and only the simulation gives the write share of each.

Load share
----------

================= ============= =================== ===============
Unit              Register bits Bits with an enable Mean load share
================= ============= =================== ===============
``u_gi_corr``     1,617         1,536               6.2%
``u_time_filter`` 1,107         900                 22.5%
``u_cpilot``      903           891                 4.4%
``u_farrow``      838           309                 71.2%
``u_freq_interp`` 829           782                 9.8%
``u_regs``        544           478                 19.9%
``u_adc_fifo``    478           431                 28.3%
``u_sequencer``   468           418                 19.4%
``u_rotator``     398           48                  88.8%
``u_equalizer``   278           272                 8.9%
``u_lock``        168           127                 26.0%
reset and clock   13            0                   99.5 to 100%
All               7,641         6,192               24.0%
================= ============= =================== ===============

The mean is weighted by bits. Each register's share is over the edges of its clock port
(``clk_core`` 246,510, ``clk_adc`` 120,200, ``clk_reg`` 78,882). The largest groups:

============================= ==== =========== ===========
Register                      Bits Clock       Load share
============================= ==== =========== ===========
``u_adc_fifo.entry``          384  ``clk_adc`` 21.4%
``u_cpilot.shift_sum``        374  core        4.1%
``u_freq_interp.car_mem``     333  core        4.1%
``u_gi_corr.block_e``         240  core        0.3%
``u_gi_corr.block_q``         240  core        0.3%
``u_gi_corr.block_i``         240  core        0.3%
``u_time_filter.mem_capture`` 192  core        99.5%
``u_freq_interp.est_mem``     174  core        1.4%
``u_cpilot.phase_sum``        96   core        4.1%
``u_regs.snapshot_hold``      96   core        10.6%
``u_cpilot.dop_den``          35   core        0.1%
``u_cpilot.dop_num``          35   core        0.1%
``u_sequencer.dividend``      34   core        0.0%
``u_farrow.g_rail[1].sum_q``  33   core        99.5%
``u_farrow.g_rail[0].sum_q``  33   core        99.5%
============================= ==== =========== ===========

What-if
-------

===================== ===== ======= =====
Group (mW)            S10   What-if Less
===================== ===== ======= =====
Macros (Liberty view) 16.72 0.77    15.95
Sequential            25.20 6.17    19.02
Clock network         12.44 12.44   0.00
Combinational         2.74  2.73    0.01
Design's own          57.10 22.12   34.98
===================== ===== ======= =====

Of the registers' 19.02 mW, ``u_gi_corr`` gives 5.28, ``u_cpilot`` 3.07, ``u_time_filter`` 3.04,
``u_freq_interp`` 2.65, ``u_sequencer`` 1.09, ``u_regs`` 1.00, ``u_farrow`` 0.88, ``u_equalizer``
0.76, ``u_adc_fifo`` 0.65, ``u_lock`` 0.44 and ``u_rotator`` 0.16. The register clock pins of
7,484 of the final netlist's 7,521 registers took their own group's share by name, and 37 took their
unit's mean.

Where 27 mW can come from
-------------------------

The estimate takes each part of the design's own 57.1 mW that toggles in cycles without work and
scales it by the measured share of cycles that do work. The 40 mW allowance does not depend on
activity and stays. Gating each macro's clock by its chip select leaves 0.77 mW of the macros'
16.72, so about 15.9 mW comes from the memories alone. Gating registers at their enables takes up to
19.0 mW off the flops' clock pins, and 14.0 mW of it lies in four units (``u_gi_corr``,
``u_cpilot``, ``u_time_filter``, ``u_freq_interp``). Each added gate runs at the full clock rate.
The root gate costs 6 uW of internal power and 9 uW in its output net, so every hundred gates of its
kind cost about 1.5 mW. Placing the gates
above the cells that drive the registers adds the leaf tree, whose cells with only registers below
carry 7.66 mW and are idle for 5.82 mW of it by their sinks' load shares. The memories (15.9 mW) and
the registers of the four units (14.0 mW, less about 1.5 mW for a hundred gates) reach about 28 mW, so 27 mW needs
nearly all of that, or part of the leaf tree as well.

Not checked
-----------

- The load shares come from a two-state simulation of the release RTL after Yosys, not of the final
  netlist. The RTL has 7,641 register bits against 7,521 registers in the final netlist.
- In that simulation the root gate stays closed for 1,116 core cycles between 0.45 and 15.3 us, but
  S10's activity shows its enable high for the whole run. Registers with no enable on the gated
  clock therefore show 99.5%. The cause was not looked into.
- The what-if reads the kit's own SRAM Liberty view, while S10 read a copy with its read arcs made
  combinational. Its combinational group moved by 0.01 mW in 316 buffers.
- The what-if and the estimate leave out the gates' enable logic, any change to the tree and its
  skew, and glitches (S10's activity has no cell delays either). They are upper bounds for the
  macros and registers, not a layout's result.
- The bad-input target (``power-split-faults``) was seen to stop the split on a log with one probe
  count removed, on a run without ``BENCH PASS`` and on a report whose clock figure was 0.01 mW off.
