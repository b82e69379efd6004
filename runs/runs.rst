Runs
====

One row for each run that reached a stage worth recording. Setup figures are at ss_100C_1v60 with 5%
OCV and the specified uncertainty, hold at ff_n40C_1v95. Slacks before routing rest on estimated
wires; routed ones on extracted parasitics (maximum rules at ss, minimum at ff). Every figure that
involves the SRAM macros rests on their typical-only view with a 10% derate and is an estimate. The
records of the runs that decided something are in the files beside this one.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 9 7 9 14 7 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - P1
     - c5f1e4f
     - placement, trial tree
     - +0.475
     - 0
     - not run
     - not run
     - not run
     - 47,290 cells at 4 taps, 48.3%
   * - L1
     - ebd06e0 ¹
     - clock tree
     - +0.370
     - 0
     - +0.102
     - not run
     - not run
     - 48%
   * - L4
     - ebd06e0 ¹
     - detailed route
     - +0.484
     - 0
     - +0.132
     - 43 tracks over adjusted capacity, 0 over real
     - 0
     - 49%
   * - L8
     - ebd06e0 ¹
     - final, GDS
     - +0.622
     - 0
     - +0.131
     - 63 tracks over adjusted capacity, 0 over real
     - 0 router, 3 deck
     - 48.5%, 0.632 mm2 cells
   * - L11
     - ebd06e0 ¹
     - final, GDS
     - +0.290
     - 0
     - +0.150
     - over adjusted capacity only
     - 0 router
     - 48.5%, 0.629 mm2 cells
   * - L14
     - 5bf89d7
     - final, GDS
     - +0.940
     - 0
     - +0.159
     - 19 edges over adjusted capacity, 0 over real
     - 0 router
     - 48.6%, 0.639 mm2 cells
   * - L15
     - 58035a0
     - ECO, final, GDS
     - +0.940
     - 0
     - +0.159
     - as L14
     - 0 router, 0 deck (D4)
     - 48.6%
   * - L16
     - c76d83b
     - ECO, final, GDS, hand-off
     - +0.940
     - 0
     - +0.159
     - as L14
     - 0 router
     - 48.6%
   * - R1 to R9, Z2
     - see record
     - final, GDS (trials)
     - see record
     - 0
     - see record
     - 20 to 88 (GR)
     - 0 router
     - trials of the clock trunk, the end zones and the hot spots (record L17 to L19)
   * - L17
     - d0c8937
     - final, GDS
     - +1.137
     - 0
     - +0.143
     - GR 20
     - 0 router
     - 48.6%; clk_core 3.049 / 0.211 ns at ss
   * - L18
     - 7be8dff
     - final, GDS
     - +0.059
     - 0
     - +0.157
     - GR 35
     - 0 router
     - correlator fix; clk_core 3.123 / 0.212 ns
   * - L19
     - 09f686f
     - final, GDS, hand-off
     - +0.919
     - 0
     - +0.153
     - GR 41, 28 gcells one wire over adjusted capacity
     - 0 router
     - 48.6%; clk_core 3.115 / 0.216 ns; release 1.0
   * - L20
     - 71fa33c
     - final, GDS, hand-off
     - +0.919
     - 0
     - +0.153
     - GR 41, the route stage of L19
     - 0 router
     - L19 with buffers at 29 far input pins (record L20); release 1.1
   * - L22
     - 0580a8e
     - global route on S12's placement
     - +0.646
     - 0
     - +0.125
     - GR 47 edges, one track over (113 in L21)
     - not run
     - L21's tree with the wide rule off below the trunk (record L22)
   * - L23
     - 48f8138
     - final, GDS, hand-off
     - +0.989
     - 0
     - +0.150
     - GR 75 edges, one track over
     - 0 router
     - 49.2%; clk_core 3.354 / 0.407 ns; frozen pins, 1,260 spare cells (record L23); release 1.3
   * - L24
     - 4408506
     - clock tree; global route stopped
     - -3.204 (shift, after the tree); +0.134 placed
     - not read
     - +0.106
     - not reached
     - not run
     - release 1.3.1's RTL at 90 MHz; the adc move split the shift-mode reset path (record L24)
   * - L25
     - 31f4683
     - final, GDS
     - +0.393 (flow), +0.597 (sign-off groups)
     - 0
     - +0.149 (flow), +0.141
     - GR 71 edges over
     - 0 router
     - the adc move keeps far-reset flops; power 56.9 mW; 75 MHz timing +1.218 ns
   * - L27
     - 1ba0640
     - final, GDS
     - +0.922
     - 0
     - +0.137
     - GR 106 edges over
     - 0 router
     - two more spare groups
   * - L28
     - RTL and flow of d97a68f
     - final, GDS
     - +0.790
     - 0
     - +0.138
     - GR 130 edges over
     - 0 router
     - release 1.4's core rate field; 47.08% at the floorplan
   * - L29 to L31
     - RTL and flow of d97a68f, trial settings
     - clock tree, global route
     - +0.720 to +0.856 (tree)
     - 0
     - +0.102
     - GR 83 to 107 edges over
     - not run
     - density 0.55, screens 90 um deep, both (trials, record L24)
   * - L32
     - RTL and flow of d97a68f, synthesis for area
     - placement
     - +0.086
     - 0
     - not run
     - not run
     - not run
     - 47.01% at the floorplan (trial)
   * - L33
     - e5e43ee and 3beb4c4
     - placement
     - +0.238
     - 0
     - not run
     - not run
     - not run
     - correlator and sequencer corrections; register group 81.4 um from the read flops
   * - L34
     - a147e7d
     - final, GDS
     - +0.835 (flow)
     - 0
     - +0.129 (flow)
     - GR 102 edges over, all with free tracks
     - 0 router
     - 49.8%; clk_core 3.333 / 0.350 ns (flow); release 1.4's layout, see S19
   * - L40
     - 4213704
     - final, GDS
     - +0.576 (flow)
     - 0
     - +0.140 (flow)
     - GR 10 edges over, all with free tracks
     - 0 router
     - the 2:1 slot's first layout; sign-off run on it: clock slew 150.5 ps at tt on one pin, over
       150 (record L40)
   * - L41
     - L40 with density 0.50
     - route
     - +0.347 (flow)
     - 0
     - +0.107 (flow)
     - GR 2 edges over
     - 0 router
     - clk_core 3.469 ns at route, not taken (record L40)
   * - L42
     - L40 with the trunk screen
     - route
     - +0.412 (flow)
     - 0
     - +0.131 (flow)
     - GR 6 edges over
     - 0 router
     - taken; clock check's estimate 3.547 ns (record L40)
   * - L43
     - L42 with a screen on the time filter's spot
     - global route
     - not run
     - not run
     - not run
     - GR 40 edges over
     - not run
     - not taken (record L40)
   * - L44
     - L42's placement, clkinv_16 climb
     - clock tree
     - not run
     - not run
     - not run
     - not run
     - not run
     - clock check's estimate 3.475 ns (record L40)
   * - L45
     - af0f526 without the two spare points
     - placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - read flops' middle (1,937, 845) um; lock cells in the root's column at y 1,030 to 1,100 um
   * - L46
     - af0f526
     - final, GDS
     - +0.443 (flow)
     - 0
     - +0.131 (flow)
     - GR 1 edge over, with free tracks
     - 0 router
     - clk_core 3.368 ns in the clock check on the flow's extraction; free-running flops 0.15 ns
       past the gated mean
   * - L47
     - 80b1652
     - final, GDS
     - +0.537 (flow)
     - 0
     - +0.131 (flow)
     - GR 6 edges over, all with free tracks
     - 0 router
     - register group 51.5 um from the read flops (check-spares failed); sign-off run on it: every
       group passed up to the mutants, which were stopped
   * - L48
     - 4c96b12
     - final, GDS
     - +0.443 (flow)
     - 0
     - +0.145 (flow)
     - GR 23 edges over, all with free tracks
     - 0 router
     - register group 11.1 um from the read flops; clk_core 3.515 ns in the clock check on the
       flow's extraction, over 3.5 (record L40)
   * - L49
     - 4ed2776
     - final, GDS
     - +0.757 (flow)
     - 0
     - +0.153 (flow)
     - GR 9 edges over, all with free tracks
     - 0 router
     - L48's placement, first-level trunk branches unrepeated; clk_core 3.240 / 0.305 ns in the clock
       check on the flow's extraction; the slot's release layout, see S22 and S24

¹ Runs L1 to L11 used the layout scripts while they were being written, and ebd06e0 commits them as
run L11 used them. Each run took the RTL of the newest commit before it. Between L1 and L11 the RTL
changed only in the frequency-word and cut-window fixes (87abf97, c419776) and in two comments.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed
   * - S1
     - L8
     - SIGNOFF FAIL, 25 checks passed
     - gatesim (bench judged outputs at time 0), structure and crossings (not yet listed), drc (3
       npc.2), record (no row yet)
   * - S2
     - L11
     - SIGNOFF FAIL, 28 checks passed
     - drc (3 npc.2), record (no row yet)
   * - D4
     - L15
     - drc and lvs only: both pass
     - none
   * - S3
     - L15
     - stopped after 20 minutes, when L16 replaced L15
     - none by then
   * - S4
     - L16
     - SIGNOFF PASS, 29 checks passed
     - none
   * - M2
     - RTL of L16, bench of 7d4eedf
     - mutants only: PASS, 29 of 30 (96.7%) and 16 of 20 (80%)
     - none; the survivors 3, 96, 103, 106 and 111 are answered in record M2
   * - S5
     - L17
     - stopped after 22 minutes, when the correlator fix came in
     - clocks: sink slew at tt 178.62 ps against 150 on 572 of 7,521 pins, from the 0.3 ns slew aim
   * - S6
     - L19, clean checkout of 09f686f (``make signoff SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 28 checks passed; lock not applicable from that folder
     - none; then the project's checks passed and the hand-off check gave 93 passed, 2 failed
   * - S7
     - L19, checkout of 09f686f beside the locked limits, ``--release``
     - SIGNOFF FAIL, 29 checks passed
     - record: 16,648 excepted endpoints against the 16,650 that S4 had recorded in that checkout
   * - S8
     - L19, checkout of 0f1b14c beside the locked limits, ``--release``
     - SIGNOFF PASS, 30 checks passed
     - none
   * - M3
     - RTL of L19, bench of 87acf6b
     - bench, mutants and coverage only: PASS, 29 of 30 (96.7%) and 17 of 20 (85%)
     - none; mutant 96 is caught by ``test=sleep`` (record M3)
   * - S9
     - L20, clean checkout of 71fa33c (``make signoff SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 28 checks passed; lock not applicable from that folder
     - none; the project's checks passed and the hand-off check gave 94 passed, 0 failed
   * - S10
     - L20, clean checkout of c7402f7 (``make signoff SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 28 checks passed; lock not applicable from that folder
     - none; the project's checks passed and the hand-off check gave 94 passed, 0 failed
   * - S11
     - L20, checkout of e7eab3d beside the locked limits, ``--release``
     - SIGNOFF PASS, 30 checks passed
     - none
   * - P2
     - S10's reports and the RTL of c7402f7 (``make -f scripts/power_split.mk power-split``)
     - power split of release 1.1 by group, unit and tree level; access and load shares
     - none (record P2)
   * - G1
     - RTL with all gates, commit 8717395 (``make check-gating``, ``check-gating-fault``,
       ``gating-mutants``)
     - 218 passed, 0 failed; the fault run fails as it should; 147 of 160 mutants caught
     - 13 mutants missed, listed with reasons (record G1)
   * - L21 trials
     - RTL of 5c2a05b, clock tree stage and routed trials (record L21)
     - core clock at ss from 3.27 to 4.51 ns by where the gates stand
     - the chosen tree: 3.274 / 0.321 ns routed (commit 4cd8000)
   * - P3
     - S12 beside S10 (``scripts/power_groups.py``)
     - power 97.10 -> 54.81 mW, the design's own share 57.10 -> 14.81 mW
     - none (record P3); a routed trial had given 55.03 mW
   * - ci_l21
     - RTL of 5c2a05b (``--only lock,design,bench,mutants,coverage``)
     - PASS; mutants 28 of 30 (93.3%) and 17 of 20 (85%)
     - survivors 23 and 94 get unit benches, 103 a proof (record M4)
   * - M4
     - unit benches and proofs on the gated RTL (``make unit-tests``, ``prove.py``)
     - 6 of 6 and 36 of 36 passed; each fails with its mutant
     - none
   * - S12
     - L21, clean checkout of 4cd8000 beside the locked limits (``make signoff SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 29 checks passed
     - hand-off check 165 passed, 1 failed: the netlist's equivalence with the RTL had no answer in 2,400 s, its gate copies unpaired
   * - S13
     - L21, checkout of f720b39 beside the locked limits, ``--release``
     - SIGNOFF PASS, 30 checks passed
     - none
   * - S13 equivalence
     - S12's hand-off netlist, commit 9760cd4 (``make equiv-handoff``)
     - equivalent with ``scan_en`` and ``test_mode`` at 0, 55 gate copies folded, about 2,300 s of 3,600
     - none
   * - H1
     - S12's hand-off, sign-off and router extractions (``make handoff-parasitics``)
     - hand-off SPEF equal to the sign-off's at every corner; the router's 5.7% to 9.8% heavier
     - none (record H1)
   * - S14
     - L23, clean checkout of 48f8138 beside the locked limits (``make signoff SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 29 checks passed
     - none; the project's checks passed and the hand-off check gave 169 passed, 0 failed
   * - S15
     - L23, checkout of 6136e1e beside the locked limits, ``--release``
     - SIGNOFF PASS, 30 checks passed
     - none
   * - ci_13
     - fresh clones of 1fe7a8f and 69f01d3, ``.ci/run`` with an empty HOME
     - 1fe7a8f: stopped at ``check-floorplan-fault`` (its bad-DEF maker found no placed pin);
       69f01d3: passed in 24 min beside run S15
     - none after 69f01d3
   * - E1
     - trial change of branch ``h15-trial`` on L23, ``make metal-eco`` at 48f8138 (record E1)
     - layers outside the router's 37 of 37 equal, pins, outline and instances as in the base,
       equivalent to the changed RTL; ``--only layout,timing`` SIGNOFF FAIL, 14 checks passed
     - electrical: 20 slew pins of seven ECO nets at ss (worst 0.929 ns)
   * - E2
     - release 1.3.1's change on release 1.3 rebuilt from 48f8138, ``make metal-eco`` (record E2)
     - seven mapping attempts; the last: 31 spares, 62 nets, worst routed slew 0.453 ns at ss,
       estimates within -0.069 and +0.046 ns of the routed slews
     - attempts 0 to 6: estimates or routed slews over 0.5 ns (record E2)
   * - S16
     - release 1.3.1's ECO, clean checkout of f702bbf beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 30 checks passed; the project's checks passed
     - hand-off check 168 passed, 1 failed: the equivalence refused the hand-off netlist (a new
       register's net written as a bit of an undeclared bus, R6.11)
   * - ci_131
     - fresh clone of f702bbf, ``.ci/run`` with an empty environment and HOME
     - passed in 20.7 min
     - none
   * - ci_131b
     - fresh clone of dd0ee8b, ``.ci/run`` with an empty environment and HOME
     - passed in 23.6 min
     - none
   * - S17
     - release 1.3.1's ECO, clean checkout of dd0ee8b beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 30 checks passed
     - none; the project's checks passed, the hand-off check gave 169 passed, 0 failed, and the
       mask comparison 37 of 37 layers equal
   * - S18
     - S17's build, checkout of dd0ee8b beside the locked limits, ``--release``
     - SIGNOFF PASS, 31 checks passed
     - none
   * - E3
     - release 1.3.1 in its ECO form, fresh clone of fcc0097 (``make signoff-1.3.1``, record E3)
     - SIGNOFF PASS, 30 checks passed, lock N/A; the mask comparison 37 of 37 layers equal; 71 min
     - hand-off views, the project's checks on the ECO and the hand-off check not run (record E3)
   * - L34-75
     - L34 in the working copy, ``signoff run --only timing,goals -D core_period=13.333``
     - SIGNOFF FAIL, 8 timing checks passed (setup +2.684 ns, hold +0.126 ns)
     - goals: ``period_ns`` 13.333 over its 11.111 bound, as it must fail; the bench and die goals
       had no figure in that run
   * - S19
     - release 1.4, clean checkout of a147e7d beside the locked limits
     - stopped by hand during the hand-off views
     - none by then; the 90 MHz bench's runner failed in ci_14 on the same commit
   * - ci_14
     - fresh clone of a147e7d, ``.ci/run`` with an empty HOME
     - failed
     - ``make bench-90``: the workload's two-word plusargs entry passed as one argument ("unknown
       test"); fixed in 56f462c (record S20)
   * - S20
     - release 1.4, clean checkout of 56f462c beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``), with release 1.3.1 in its ECO form
     - release 1.4: SIGNOFF PASS, 30 checks passed; release 1.3.1: SIGNOFF PASS, 29 checks passed;
       86 min
     - none; the project's checks, the 90 MHz benches, the hand-off check (169 passed) and the 75 MHz
       timing run passed (record S20). A first start stopped on an output folder left by S19.
   * - ci_14b
     - fresh clone of 56f462c, ``.ci/run`` with an empty HOME
     - passed in 17.1 min
     - none
   * - S21
     - S20's build, checkout of 91fc566 beside the locked limits, ``--release``
     - SIGNOFF PASS, 31 checks passed (lock, frozen and record among them); 32 min
     - none
   * - ci_14c
     - fresh clone of 66c1912 (56f462c with S20's figures, documents and records), ``.ci/run`` with an
       empty HOME
     - passed in 18.6 min
     - none
   * - S22
     - release 1.5, clean checkout of 4ed2776 beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``), with release 1.4 and release 1.3.1 in its ECO form
     - release 1.5: SIGNOFF PASS, 29 checks passed; release 1.4: SIGNOFF PASS, 30 checks passed;
       release 1.3.1: stopped; exit 2 after 91 min
     - release 1.3.1's sign-off, stopped by the kernel's out-of-memory killer with three sign-off runs
       at once; the slot's clock check read the strip's layout (found in S24, R8.27)
   * - S22b, S23
     - release 1.3.1's side alone on S22's build; ``--release`` on S22's build from 8f75393
     - no result read before the session ended; the build folders were lost
     - not counted
   * - ci (stop 25)
     - the landing's continuous integration of 8f75393
     - passed in 907 s
     - placed neither block: the layout targets ran nothing (R8.25)
   * - ci_15a
     - fresh clone of 88dd6bd, ``.ci/run`` with an empty environment
     - failed
     - the unit benches found no kit with ``PDK_ROOT`` unset (the run's own setting, not CI's); its
       log showed "Nothing to be done" for both layout targets (R8.25)
   * - ci_15
     - fresh clone of fc4fba3, ``.ci/run`` with an empty HOME
     - passed in 14.6 min, both blocks placed
     - none
   * - S24
     - release 1.5, clean checkout of fc4fba3 beside the locked limits, all three sides
     - release 1.5: SIGNOFF PASS, 29; release 1.4: SIGNOFF PASS, 30; release 1.3.1: SIGNOFF PASS, 29;
       stopped by hand in release 1.4's timing run at 13.333 ns
     - the slot's clock check read the strip's layout (R8.27); stopped to leave S26 the memory
   * - S26
     - release 1.5, clean checkout of a2a816c beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``), all three sides
     - release 1.5: SIGNOFF PASS, 29 checks passed; release 1.4: SIGNOFF PASS, 30; release 1.3.1:
       SIGNOFF PASS, 29; exit 0 after 128.5 min
     - none; the project's checks, the 90 MHz benches, the hand-off checks (169 passed each) and the
       timing runs at 13.333 ns passed on both blocks (record S22 to S27)
   * - ci_15b
     - fresh clone of a2a816c, ``.ci/run`` with an empty HOME, beside S26
     - passed in 17.0 min, both blocks placed
     - none
   * - S27
     - S26's build, checkout of a2a816c beside the locked limits, ``--release`` for both blocks
     - release 1.5: SIGNOFF PASS, 30 checks passed (lock and record among them); release 1.4: SIGNOFF
       PASS, 31 (lock, frozen and record among them); 46 min each, side by side
     - none
   * - ci_15c
     - fresh clone of ddfcd84 (a2a816c with S26's and S27's records and documents), ``.ci/run`` with
       an empty HOME
     - passed in 15.4 min, both blocks placed
     - none
   * - S28
     - release 1.6, clean checkout of bc4ff44 beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``), strip and slot
     - strip: SIGNOFF PASS, 30 checks passed, setup +0.974 ns, hold +0.140 ns; slot: SIGNOFF PASS,
       30, setup +1.018 ns, hold +0.142 ns; frozen passed on both; exit 0 after 108 min
     - none; the project's checks, the 90 MHz benches, the further benches with their fault runs,
       the hand-off checks (169 passed each) and the timing runs at 13.333 ns passed on both blocks
       (record S28 to S30)
   * - S29
     - S28's build, checkout of 3761d1d beside the locked limits, ``--release`` for both blocks side by
       side
     - slot: SIGNOFF PASS, 31 checks passed (lock, frozen and record among them), 38 min; strip:
       SIGNOFF FAIL, 30 passed, routing failed
     - the out-of-memory killer stopped one of the strip's routing rule-check sessions (11.5 GB);
       the strip's bars were run again alone (S30)
   * - ci_16
     - fresh clone of 9b0daa8, ``.ci/run`` with an empty HOME
     - stopped after 1,069 s at ``make extra-benches-four-state``; every earlier step passed, both
       blocks placed
     - the target wrote into a folder that it had not made; commit 6da445e makes it
   * - S30
     - S28's build, checkout of 3761d1d, ``--release`` for the strip alone
     - SIGNOFF PASS, 31 checks passed (lock, frozen, routing and record among them), 40 min
     - none
   * - ci_16b
     - fresh clone of 6da445e, ``.ci/run`` with an empty HOME, beside S30
     - passed in 17.5 min, both blocks placed, the further benches in two and four states
     - none
   * - S31
     - release 1.7, clean checkout of 65e1ff1 beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``), strip and slot
     - strip: SIGNOFF PASS, 30 checks passed, setup +0.998 ns, hold +0.147 ns; slot: SIGNOFF FAIL,
       29 passed; exit 2 after the strip's side had passed every step
     - slot: clocks, 167 ps at one register's clock pin at tt against 150 ps, behind a tap left a
       clkbuf_2 on 205 um of wire; commit dee9b29 adds the ECO's rule for such taps (record S31 and
       S32)
   * - ci_17
     - fresh clone of dee9b29, ``.ci/run`` with an empty HOME, beside S32
     - passed in 24.4 min, both blocks placed, the further benches in two and four states
     - none
   * - S32
     - S31's clone brought to dee9b29, ``make signoff-2x1 SIGNOFF_FLAGS=--record``, slot
     - SIGNOFF PASS, 30 checks passed (frozen among them), setup +0.901 ns, hold +0.119 ns; the
       remaining steps of the slot's side by hand, all passed
     - the project's spare check: the register-port group 40.5 um from its read flops, 40 allowed
       (listed miss)
   * - S33
     - release 1.8 candidate, clean checkout of 6ab9d78 beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``), strip and slot
     - strip: SIGNOFF PASS, 30 checks passed, setup +0.870 ns, hold +0.128 ns; slot: SIGNOFF FAIL,
       29 passed; the strip's side stopped at the project's spare check
     - slot: frozen outline, one more row from the netlist's area (core 3542.0 x 1765.28 um); strip:
       register-port spare group 69.4 um from its read flops, 40 allowed; commit c70e2e4 holds the
       slot's 644 rows and moves the strip's point (record S33 and S34)
   * - ci_18
     - fresh clone of 6ab9d78, ``.ci/run`` under ``env -i`` with only PATH and HOME
     - failed at once: the views and unit benches did not find the kit's files, since ``env -i`` had
       dropped the machine's kit variables
     - none in the project; the next attempts keep the environment and set an empty HOME alone
   * - ci_18b
     - fresh clone of 6ab9d78, ``.ci/run`` with an empty HOME, beside S33
     - failed after about 21 min: the strip's equivalence of the placed netlist (``equiv-place``)
       ended undecided at its 1,200 s budget on 19 points of the rotator's products; the same check
       on the same placement, run again in the working tree with the machine less loaded, was
       equivalent in about a minute
     - none in the design; the check's time budget is spent in wall time, so load can exhaust it
   * - ci_18c
     - fresh clone of c70e2e4, ``.ci/run`` with an empty HOME, beside S34
     - passed in 31.7 min, both blocks placed, the further benches (41 runs) in two and four states
     - none
   * - S34
     - release 1.8, clean checkout of c70e2e4 beside the locked limits (``make signoff
       SIGNOFF_FLAGS=--record``), strip and slot
     - slot: SIGNOFF PASS, 30 checks passed (frozen among them), setup +0.820 ns, hold +0.120 ns, and
       every step of its side passed; strip: SIGNOFF PASS with 30 checks passed, setup +0.991 ns, hold +0.141 ns, on the rerun alone
     - strip: the routing check's rule-check session stopped by the kernel for memory with both
       sign-offs running; rerun alone on the same build (record S33 and S34)
