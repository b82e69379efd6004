G1: the clock-gate check
========================

Release 1.2 clocks each macro through a gate in its memory wrapper, enabled by ``cs`` with no
look-ahead. The locked bench cannot see a gate that opens too often, because an extra edge with the
macro deselected, or an extra edge on registers that keep their own load conditions, changes no
output. ``make check-gating`` counts the edges instead (*Baradero-SCE verification plan*, Clock-gate
check). The first figures below are from commit 400c738, which holds the eight macro gates and none
of the register-group gates; the last section gives the run with all 104 register-group gates
(commit 8717395).

What is counted
---------------

The monitor is written by ``scripts/gating_monitor.py`` from the elaborated RTL and bound into the
bench top. For each macro it counts the wrapper's core-clock edges, the accesses (edges with ``cs``
high), the writes, the edges of the macro's ``clk0`` and those among them with ``cs`` low. For each
register group it counts core edges, load cycles, edges of ``clk_<group>``, those with
``<group>_load`` low, and idle edges, after which no register of the group has changed. Enables are
held as the gate's latch holds them, through the low phase before the edge.

Design run
----------

``make check-gating`` took 1 min 51 s, of which the run is 3.5 s and the rest is the model build::

  macro                                  core   access    write    edges   idle
  u_gi_corr.u_corr_mem0                245394    25689    13401    25689      0
  u_gi_corr.u_corr_mem1                245394    25689    12288    25689      0
  u_time_filter.u_state_mem0           245394     3884     2766     3884      0
  u_time_filter.u_state_mem1           245394     3883     2765     3883      0
  u_time_filter.u_state_mem2           245394     3876     2762     3876      0
  u_time_filter.u_state_mem3           245394     3884     2766     3884      0
  u_time_filter.u_state_mem4           245394     3883     2765     3883      0
  u_time_filter.u_state_mem5           245394     3876     2762     3876      0
  10 passed, 0 failed

Every macro edge falls in an access. The correlator's macros are clocked in 10.5% of the core
cycles and each state macro in 1.6%.

Fault run
---------

``make check-gating-fault`` ties every macro's gate enable high in a copy of the RTL in the build
folder. The bench still passes, and the check fails on all eight macros (2 passed, 8 failed)::

  FAIL  u_gi_corr.u_corr_mem0: 245394 macro edges, 25689 accesses (13401 writes), 219705 edges without access

Mutants
-------

``make gating-mutants`` builds one model in which ``+gating_mutant=N`` selects one of two mutants of
each gate enable: tied high, or ORed with a second term (``we`` for a macro, the load of another
group of the same module for a group). The bench passed with every mutant.

==============================  =========  ======================================================
Mutant                          Result     Reason
==============================  =========  ======================================================
every macro, enable high        8 caught   edges in every core cycle (219,705 or more idle)
corr_mem0 and 1, ``cs | we``    2 caught   ``mem_we`` is shared, so each macro is clocked by the
                                           other's writes (12,288 and 13,401 idle edges)
state_mem0 to 5, ``cs | we``    6 missed   equivalent: ``bank_cs`` contains ``bank_we``
                                           (``pass_active | bank_write``), so no edge is added
==============================  =========  ======================================================

Register groups
---------------

No register-group gate is on this branch, so the bounds file holds no group and the group rules
ran only in a trial build that added the group gates of the datapath units from their work in
progress (cpilot, equalizer, farrow, rotator, time filter). That build found 53 groups and the
eight macros, and with bounds written from its own design run gave 116 passed, 0 failed. The
committed bounds must be written by ``make gating-bounds`` once those gates are merged, and the
mutants run again.

In that trial build the mutants of the 53 group gates were run the same way (one mutant per gate
instance in the source, so a gate in a generate loop mutates all its copies). Of the 68 group
mutants 66 were caught, each by edges without load, and the bench passed with all of them. The
two misses are equivalent, because the second term lies inside the load: ``u_carrier_in_gate`` ORed
with ``symbol_count_load`` (``fft_car_valid & fft_car_last`` inside ``fft_car_valid``) and the time
filter's ``u_carrier_gate`` ORed with ``symbol_load``. These mutants change the gate's port, so none
of them tested the idle-edge bounds. A mutant that widens ``<group>_load`` itself, which the bounds
are for, was not run, so the bounds are written but not yet seen to catch anything.

The judge was also fed two broken logs of the design run by hand. A log without one macro's line
gave ``FAIL  u_time_filter.u_state_mem3: no memory counter in the log``, and a misspelled counter
line gave ``FAIL  log: unparsed line``.

All gates
---------

With the register gates merged, the monitor also counts a group only while its gates are closed to
the reset (they open while the reset is asserted, so that a reset held from power-up reaches the
gated registers in simulation), and takes a numbered group's bit of a clock vector
(``clk_capture[0]`` for ``u_capture0_gate``). ``make gating-bounds`` wrote the bounds of the 104
groups from the design run, and ``make check-gating`` then gave 218 passed, 0 failed (commit
8717395). ``make check-gating-fault`` failed as before on the eight macros.

``make gating-mutants`` ran 160 mutants (two for each gate instance in the source) and the bench
passed with all of them; the check caught 147. The 13 it missed:

=================================================  =================================================
Mutant                                             Reason
=================================================  =================================================
state_mem0 to 5, ``cs | we`` (6)                   equivalent, as above
``u_carrier_in_gate`` or ``symbol_count_load``     equivalent: the second term lies inside the load
time filter ``u_carrier_gate`` or ``symbol_load``  equivalent, as above
sequencer gates or ``cut_load`` (5)                ``cut_load`` is high only while the sequencer
                                                   drains before a sleep, which the workload run
                                                   does not contain; only the workload run is counted
=================================================  =================================================

Not covered
-----------

* A wider ``cs`` is an access by the rule above, so a macro read that the design does not need is
  left to the bench and not counted as waste.
* An enable widened by fewer edges than the margin (2% of the load cycles, at least 8) passes.
* Only the ``workload`` run is counted. A gate that opens too often only in another run (sleep,
  resets, restart) is not seen.
* ``test_mode`` is 0 in the bench, so the test enable of every gate is not checked.
* The idle-edge rule compares register values on the falling edge of the core clock after each
  gated edge, so a register changed by an asynchronous reset in that half cycle counts as loaded.
