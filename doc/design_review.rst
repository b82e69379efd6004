Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it. A second review of the plan added the cases R2.1 to R2.6, and a review of layout L16 and its
sign-off run S4 the findings R3.1 to R3.5. The restart runs found R3.6 and the hand-off check of
release 1.0 found R3.7. The power job of release 1.2 and its review of release 1.1 gave R4.1 to
R4.10, the job of release 1.3 with its review of release 1.2 R5.1 to R5.10, the job of release
1.3.1 with its review of release 1.3 R6.1 to R6.11, and the 90 MHz speed grade of release 1.4 with its
review of release 1.3.1 R7.1 to R7.19 (R7.1 to R7.5 are the faults SG1 to SG5 found in the plan of
release 1.4), and the 2:1 derivative of release 1.5 with its review of release 1.4 R8.1 to R8.24
(R8.1 to R8.5 are the faults DV1 to DV5 found in the derivative's plan, R8.6 to R8.10 the findings
AR1 to AR5 of a withdrawn plan to share arithmetic, R8.11 to R8.18 the derivative's items and R8.19
to R8.24 the review's), and release 1.6, which mends four faults of the RTL seen at the block's
ports and closes eight gaps of the specification, R9.1 to R9.6, release 1.7, which mends one
more, R10.1, and release 1.8, which mends one more, R10.2. Each row gives the failing case,
its severity, the fix that the specification now carries (or the reason for none), and the test or run
that covers it. Bench runs are named by their plusarg (``test=NAME``), layout checks by the sign-off
item or the project's own script.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The SRAM supply pins are fenced by its own met3 and met4 obstructions and can only be reached by
       via4 from met5. With met5 barred to the block, the macros have no supply.
     - serious
     - The block draws met5 supply straps on the chip grid's tracks, pitch and width, at least two
       across both supply columns of every macro. Signals stay on met1 to met4.
     - ``check_power_grid`` in the grid stage; sign-off items ``macros``, ``grid``, ``ir``
   * - DR2
     - A core reset synchronizer ahead of the root gate releases about 2 ns before a flop near the
       root sees its clock edge, so removal fails by about 2 ns at ss.
     - serious
     - The datapath's synchronizer is clocked from the gated tree as a balanced sink. The free-running
       gate control has its own synchronizer and stays out of the chains.
     - sign-off ``slack`` recovery and removal items at both corners after the clock tree
   * - DR3
     - The macro's address, clock and control pins lie on its west edge up to 185 um from the bottom,
       and address and mask pins carry a 0.04 ns slew limit that no cell meets.
     - serious
     - Routed west channels of at least 60 um, drivers at the channel mouth, the pins listed under
       ``[[timing.macro_pin]]`` with a stated limit, and a run-time copy of the view without the
       0.04 ns limit for the flow.
     - sign-off ``electrical``; slew report at ss after placement
   * - DR4
     - The adc domain was released when the tuner came back, while the core clock started only at the
       end of the count, so about 260 samples were lost and 16 stale ones delivered.
     - serious
     - The write side discards input until a synchronized core-running flag is set. Burst start is the
       first sample accepted after the core clock starts.
     - ``test=restart`` (wake lead of two sleep cycles, early ADC restart, buffer never fills, sample
       indices run on from burst start)
   * - DR5
     - In 4K one agreeing peak needs at least N + G/4 samples and at worst 2N + 1.25G, above the
       two-symbol bound of 5,120 samples; in 2K at G = N/32 only 16 samples remain once the search
       window is counted.
     - serious
     - The 4K floor is derived in the specification and a 4K miss is listed with it. The 2K path from
       ADC pin to lock decision has a budget of about 100 core cycles.
     - ``test=restart`` (2K across guards, lock time reported), ``test=acq_4k``
   * - DR6
     - A fixed samples-per-sleep-cycle figure puts the prediction 91 samples off after 0.5 s with a
       20 ppm crystal, outside a G = 64 guard, with no exit from the resume state.
     - serious
     - Samples per sleep cycle are measured while awake. The resume peak is searched within plus or
       minus G/2 of the prediction, and a missed resume peak falls back to full acquisition.
     - ``test=resume_offset`` (100 samples off locks, 1,000 samples off falls back and acquires)
   * - DR7
     - The core clock could stop while the FFT was still returning the last symbol's carriers, and
       could freeze ``dmp_valid`` or ``fft_smp_valid`` high for the whole off time.
     - serious
     - Ready to sleep only after the carriers of every symbol sent have left the demapper port and
       every output valid is low. Samples stop at a symbol boundary.
     - ``test=sleep`` (2K and 4K, carriers counted in and out, both valids 0 while the gate is closed)
   * - DR8
     - With ``rst_adc_n`` held low a sleep command waited for a symbol that never completes.
     - serious
     - An adc reset, or a gap of more than 16 sample periods, drops lock and the context, so a sleep
       command proceeds without the symbol wait.
     - ``test=sleep`` (adc reset then sleep command, ``tuner_pwr_req`` falls within the stated bound)
   * - DR9
     - The sample figure of 4.0 cycles cannot be met at the nominal rate of 8.2 cycles a sample, and
       valid on every adc edge overflows the buffer after 33 writes.
     - serious
     - The figure is measured over a 24-sample burst from an empty buffer with valid on every adc
       edge. The rest of the workload runs at the nominal rate.
     - ``test=workload`` (``FIGURE cycles_per_sample`` and an assertion that the buffer never fills)
   * - DR10
     - Carriers on consecutive cycles would lose three in four, since the carrier path has no symbol
       buffer.
     - serious
     - ``fft_car_valid`` is asserted at most once in any four core cycles, at any phase, and held in an
       input register.
     - ``test=carriers_2k`` and ``test=carriers_4k`` (all four slot phases, assertion on the spacing)
   * - DR11
     - A window move of one sample turns carrier k by 2 pi k / N, while most state words keep
       estimates from the old window for up to three symbols.
     - serious
     - The channel state is rotated by the matching phase ramp in the pass of the first symbol
       transformed with the moved window (see R2.2 for the sign and origin).
     - ``test=carriers_4k`` (window move case against the reference model)
   * - DR12
     - Edge taps of the frequency interpolator read state words that no carrier writes.
     - minor
     - Edge coefficient sets that use only taps inside the band.
     - ``test=carriers_2k`` and ``test=carriers_4k`` (every carrier, edges included, against the model)
   * - DR13
     - The 12-bit FFT port can wrap, since the Farrow gain reaches 1.25 and rotation up to sqrt 2 per
       rail.
     - minor
     - Saturation at the rounding stage.
     - ``test=samples_2k`` (full-scale input with the NCO at 45 degrees)
   * - DR14
     - A ``clk_reg`` reset alone changed thresholds and mode that the core was using.
     - minor
     - Core-domain copies loaded by handshake on host writes. The interface specification states what
       a read returns after a reg reset.
     - ``test=regs`` (reg reset alone in 4K with lock held, read in the first cycle after release)
   * - DR15
     - The 8-bit age wrapped after 255 symbols, so a stale estimate looked fresh.
     - minor
     - Age saturates (see R2.4 for the value).
     - ``test=restart`` with a fast sleep clock and an off length of several hundred symbols
   * - DR16
     - The farthest core sink was about 3.7 mm from a root on the south edge, giving 3.1 to 3.9 ns of
       insertion delay against 3.5 ns.
     - minor
     - Root gate at the band centre (3.1 mm worst), end-zone logic kept near the band.
     - clock latency after the trial tree at placement; the project's skew and insertion script
   * - DR17
     - Utilization counted no tap cells, a 10 um margin made the die 3.95:1, and two zone edges
       ignored the macro width.
     - minor
     - Core sized from cells, taps and macros; die exactly 4:1; zone edges from the LEF size.
     - floorplan check in CI on the first placed database
   * - R2.1
     - The time from the last accepted sample to the first counted sleep cycle (a drain of at least
       6,820 core cycles, plus 0 to 279 samples waiting for a sleep edge) was left out of the resume
       timing, so the resume peak fell outside its search window.
     - serious
     - Core cycles are counted from the last accepted sample to the synchronized sleep edge that starts
       the count, the core clock stops only after that edge, and the interval, converted to samples,
       is added to the off time.
     - ``test=restart`` at the nominal sleep clock for the drain, with several sleep-edge phases
   * - R2.2
     - The phase ramp after a window move was applied to the symbol still transformed with the old
       window, with the wrong sign and without the carrier origin at the band centre.
     - serious
     - The move D is queued with its symbol and applied in the pass for the first symbol transformed
       with the new window, as exp(+j 2 pi (k - Kmax/2) D / N), D positive for a later window. The
       reference model uses the same rule.
     - ``test=carriers_4k``
   * - R2.3
     - After an adc reset a sleep command proceeds at once and can stop the core clock with
       ``dmp_valid`` high, losing the rest of the symbol's carriers.
     - serious
     - After an adc reset or gap only the wait for a symbol boundary is skipped. The carriers of
       completed symbols are still drained, and every output valid must be low before the clock stops.
     - ``test=sleep`` (adc reset during carrier output, then a sleep command)
   * - R2.4
     - Advancing the ages by a normal off time of a second or more saturates every age at 255, which
       also means no valid estimate, so the stored channel state is never used.
     - serious
     - Ages saturate at 254. The value 255 is written only to invalidate an estimate, after a core
       reset, a mode change or a dropped context.
     - ``test=restart`` (long off length, estimates still used after resume)
   * - R2.5
     - A 1,024-cycle calibration window is uncertain by one sample (3.5 ppm), so after a 2 s off time the
       prediction can be 64 samples off, beyond the 32-sample resume search of 2K at G = 64.
     - serious
     - Both window ends are resolved to one core cycle and successive windows are averaged. The
       specification states the longest off time for which the error stays below G/8.
     - calibration bench (``make calibration``) at the true clock ratio, off counts up to 262,144
       sleep cycles with the crystal 20 ppm off
   * - R2.6
     - Core configuration copies returned to reset values after a core reset alone while the register
       file kept the host's values, and writes while the core clock was stopped could hang or be lost.
     - serious
     - All copies are reloaded from the register file after each core reset before the datapath starts.
       Writes are acknowledged without waiting for the core, and a pending flag for each copy is
       served when the core clock runs.
     - ``test=resets`` (core reset alone, mode kept), ``test=regs`` (two writes while stopped)
   * - R3.1
     - The core clock reached its latest pin 3.453 ns after the port at ss, 47 ps under the 3.5 ns
       limit, and only after the ECO stage had put a repeater on each level-1 trunk net, because each
       root buffer drove both branches of its half, about 0.4 pF.
     - moderate
     - One root buffer for each level-2 branch, each branch node at its child tap nearer the root,
       and an inverter pair from the clock pin to the root gate: 3.115 ns and 0.216 ns of skew over
       every pin at ss in the flow's extraction (L19), no repeater.
     - runs R1 to R6 and L19; sign-off item ``clocks``; the project's clock check
   * - R3.2
     - Both end zones hold no logic, so the adc inputs, the elastic buffer's adc side and the register
       port's flops lie 0.8 to 1.0 mm from their pins.
     - minor
     - None kept. Fences for the adc and register sides at their edges halved the register clock's
       insertion but added 13% of wire, four times the global-route overflow and 0.37 ns of core
       clock insertion. The physical design document states where the units lie.
     - runs E1, Z2 and Z3
   * - R3.3
     - The global route ended with 19 gcell edges over the router's adjusted capacity in every routed
       run.
     - minor
     - The trunk's levels keep separate gcell rows, which cleared the band's centre line. In the
       final layout 28 gcells stay one wire over the adjusted capacity, most of them near the pin
       edges of ``u_state_mem1`` and ``u_state_mem4``, none over the real tracks, and detailed
       routing is clean. Screens over such spots lengthened the wires more than they relieved them.
       Not met in the strict sense.
     - runs R6, R8, R9 and L19; sign-off item ``routing``
   * - R3.4
     - No record showed what limits the worst setup, hold and removal paths.
     - minor
     - The worst path of each path group, mode and check is written from the sign-off's reports by
       ``scripts/worst_paths.py``, with a line on what limits each.
     - sign-off run S6 and its worst-path excerpt in ``runs/``
   * - R3.5
     - Six mutants survived run S4, four of them argued as unobservable or untested.
     - moderate
     - A bit-exact check of the window-move symbol against the model, proofs that mutants 3, 103 and
       111 change nothing the design reads, and an interface rule with a bench assertion that
       excludes the stimulus of mutant 106. A sleep in full search that cuts a correlator window
       after its guard peak catches mutant 96.
     - ``test=window_move``, ``tests/mutants/prove.py``, ``test=sleep``, runs M2 and M3
   * - R3.6
     - In 2K at G = N/32, a restart whose burst starts 35 to 48 samples into the guard interval falls
       back to full search and locks 10,562 to 12,673 samples after burst start. The seven samples
       ahead of ``resume_valid`` keep the phase from before the sleep while their guard copies are
       corrected, and their pairs cancel the short first window.
     - serious
     - The correlator restarts its history with ``resume_valid`` as well as with burst start. The
       worst case of the restart budget is then exactly two 2K symbols.
     - restart set (``g32_band``, ``g32_band_end``, ``g32_worst``)
   * - R3.7
     - The Liberty views read the hold arc at ``fft_car_i[14]`` 18.2 ps more optimistic than flat
       timing at ss, because 437 um of wire between that pin and its first gate lay in the port net,
       which a view holds as one pin capacitance.
     - moderate
     - The ECO stage puts a buffer beside every input pin whose net reaches a gate more than 100 um
       away (29 pins in L20). Every port slack at the top then lies within 3.9 ps above flat timing.
     - ``make handoff-check`` on runs S9 and S10; record L20
   * - R4.1
     - Release 1.1 drew 57.1 mW of its own in the workload run: every register and every macro's
       clock toggled in every core cycle, while the macros were accessed in 1.6% to 10.4% of the
       cycles and the registers loaded in 24% on average.
     - moderate
     - The split by group, unit and clock tree level, the macros' access rates and the units' load
       shares, measured on release 1.1, give the gating its targets.
     - record P2 (``scripts/power_split.mk``)
   * - R4.2
     - A macro clocked only in its access cycles keeps its read data until its next clock edge, where
       the kit's model turns them unknown after each rising edge; a reader that captured later than
       the cycle after a read would see a stale or unknown word.
     - moderate
     - Each macro's clock runs through a gate enabled by its chip select. The correlator captures the
       read words on ``valid_2`` or ``valid_3``, the cycle after each access, and the time filter's
       capture registers are clocked in the cycle after their bank's access (``bank_clocked``), so
       every reader takes the word in the cycle after the read, as before.
     - locked bench (12 runs); ``make check-gating`` (every macro edge falls in an access)
   * - R4.3
     - Synthesis's own clock-gate inference gated 171 of about 6,170 enabled register bits and tied
       the test enable low.
     - minor
     - 104 gates are instantiated in the units on register groups that load one cycle in four or
       less, each with its own load signal; the registers keep their load conditions.
     - ``tools/README.rst``; locked bench; ``make check-gating``
   * - R4.4
     - A gated register kept its start value in simulation when the reset was held from power-up,
       since a reset acts there only at a clock edge that a closed gate withholds.
     - moderate
     - The register gates are open while the reset is asserted and in test mode (``test_mode``, the
       root gate's control).
     - locked bench (a register with a non-zero reset value failed four runs before the fix)
   * - R4.5
     - The gates' delay makes the gated registers later than the free ones, against 3.3 ns of
       insertion at ss that release 1.1 gives the chip's owner and 0.6 ns of skew.
     - serious
     - Register gates are copied per tap and stand beside their taps, their trees built first, on
       feed buffers beside the second-level trunk nodes, driven from the first level; every branch
       is evened out to 40 ps below the latest. Layout L21: 3.274 ns and 0.321 ns at ss.
     - record L21; project clock check
   * - R4.6
     - An enable that only wastes power changes no output, so the locked bench cannot see it.
     - moderate
     - A check of the project's own counts each gate's edges against its macro's accesses or its
       group's loads and idle edges in the workload run.
     - ``make check-gating``, ``make check-gating-fault``, ``make gating-mutants`` (147 of 160);
       record G1
   * - R4.7
     - Release 1.2 had to be built from a clean checkout and signed off beside the locked limits,
       with the hand-off views read back.
     - serious
     - Commit 4cd8000 rebuilt from a clean checkout: SIGNOFF PASS (29 checks), own checks passed,
       hand-off check 165 passed; the release bars from f720b39: SIGNOFF PASS (30 checks). The
       hand-off equivalence needed the clock tree's gate copies folded into their gates.
     - runs S12 and S13; ``make equiv-handoff`` on commit 9760cd4
   * - R4.8
     - The hand-off parasitics, SDC and check ran in OpenROAD although the layout tool takes the same
       scripts.
     - minor
     - Each step was run in the layout tool on release 1.1's views; it gave other capacitance, other
       reference registers and no internal clock latency, so OpenROAD keeps these steps, as
       ``tools/README.rst`` records.
     - ``tools/README.rst``
   * - R4.9
     - The hand-off check read the block's top in ``func`` only, though the shift SDC is handed over.
     - minor
     - The top is read in ``shift`` too, at each corner, with its own fault (a scan input delay cut
       by 0.1 ns).
     - ``make handoff-check`` and ``make handoff-check-fault`` on release 1.1's views (24 of 24
       shift lines at each corner)
   * - R4.10
     - On the gated RTL the sign-off's mutant draw left survivors that the locked bench cannot see:
       a bit of the correlator's offset fraction (23), one shift sum's gate enable (94), a load
       condition that the peak gate already holds (103).
     - moderate
     - Unit benches of the correlator's angle and the pilot unit's offset search kill 23 and 94; a
       proof with the gate modelled shows 103 harmless with ``test_mode`` at 0.
     - ``make unit-tests``, ``python3 tests/mutants/prove.py``; record M4
   * - R5.1
     - The pins moved with every layout, by up to 86 um between releases 1.1 and 1.2, because the pin
       placer put them anywhere inside each edge's window.
     - serious
     - The pin file of release 1.2's hand-off LEF places and fixes every pin; the hand-off check
       compares the LEF with the file and fails on one pin moved by one met3 track.
     - ``make handoff-check`` and ``make handoff-check-fault`` on run S14
   * - R5.2
     - The block had no spare cells, so any change of function after tape-out needed every mask
       again.
     - serious
     - 126 spare groups (1,260 cells) on a fixed grid before placement, inputs tied, outputs open,
       every placed cell within 110 um of a group; ``make check-spares`` holds them, and its fault
       run fails on one group moved by 200 um.
     - ``make check-spares`` and ``check-spares-fault`` on run S14
   * - R5.3
     - The spare flops' and clock gate's clock pins were left open, because the tie script took only
       signal pins; the sign-off's structure check found 252 undriven pins.
     - moderate
     - Every input pin, clock pins included, is tied to its group's conb_1, and the spare check
       checks clock pins too.
     - sign-off structure and constrained checks on run S14
   * - R5.4
     - With the spare groups in, the trunk's far east branch and two memory gates reached 0.50 ns of
       slew after routing, and the ECO stage's repeaters on them broke the core clock's skew (0.673
       ns against 0.6).
     - serious
     - Repeaters on the long first-level trunk branches at the tree stage, each memory gate beside
       its macro's clock pin, and the middle row of spare groups off the band's centre line.
     - record L23; the project's clock check on run S14
   * - R5.5
     - No path existed for a change of function in the metal and via layers alone.
     - serious
     - A scripted metal-only ECO stage maps a changed RTL's new logic onto spare cells, reroutes the
       touched nets, repairs their slew with spare buffers and checks the base layers, the pins and
       outline, equivalence with the changed RTL and the sign-off's layout and timing groups.
     - record E1 (``make metal-eco`` and ``make metal-eco-checks`` with the trial change)
   * - R5.6
     - A clean checkout of release 1.2's commit did not pass its own ``make signoff``: the hand-off
       equivalence gave no answer in time, and took about 2,300 s of its 3,600 s once the gate copies
       were folded, nearly all in matching the free registers behind the clock tree.
     - serious
     - The hand-off equivalence runs as two proofs, the RTL against the synthesis netlist with the
       synthesis run's hints and that netlist against the hand-off netlist, in about 25 s; release
       1.3 is the commit whose clean checkout passed all of ``make signoff``.
     - ``make equiv-handoff`` and its two added faults; run S14
   * - R5.7
     - The hand-off SPEF came from the open extractor, which gave about 10% less capacitance than the
       router's own extraction at ss, and the chip's owner times the block with it.
     - moderate
     - Compared with the sign-off's own parasitics: the hand-off SPEF equals them line for line at
       every corner, and the router's reads 5.7% to 9.8% more. The hand-off keeps the sign-off's
       extraction, so the Liberty views and the chip's timing use the wires that were signed off.
     - record H1 (``make handoff-parasitics``)
   * - R5.8
     - Global routing of release 1.2 left 113 gcell edges over the adjusted capacity.
     - moderate
     - The wide routing rule, which the tree builder gave to the upper half of every gate's tree, is
       taken off the core clock's nets below the trunk. The edges that remain are one track over in
       dense logic beside macro pins, and the spare cells add none that the runs can tell.
     - records L22 and L23
   * - R5.9
     - The README's open item on the Liberty arcs said that the full hand-off check had not run on a
       release 1.2 layout, against its own release section.
     - minor
     - Every open item was read against the release's runs and brought up to date.
     - README, Open items
   * - R5.10
     - An ECO net driven by an x1 spare over 150 um or more breaks the 0.5 ns slew limit at ss, and
       the spare buffers stood only in every other column.
     - moderate
     - A buf_8 in every group, and the ECO stage's slew repair with spare buffers on the routed
       change.
     - record E1
   * - R6.1
     - The chip's software polls STATUS a few times a second and misses a loss of lock that recovers
       between two polls.
     - serious
     - STATUS[7], a sticky lost-lock flag on the pattern of the overflow flag, cleared by writing it
       with 1, set by a snapshot that reports a loss by the miss rule, with the report winning over a
       clearing write in the same cycle.
     - ``test=acq_2k``, ``test=sleep``, ``test=regs``; the model's tests; sign-off bench and gatesim
       of run S17
   * - R6.2
     - The first form of the flag took the loss from the detector's next-state logic, whose nets lie
       in the core clock trunk's column 105 to 125 um from the nearest spare group, so no spare
       could buffer them and a nand3_1 there reached 0.739 ns.
     - serious
     - The register block finds the loss one core cycle later from ``locked``, lock-state bit 0 and
       the context drop, which are strong or already routed to it; the detector is that of
       release 1.3. The model's tests check over 160,000 random detector steps that the finder sees
       every decided loss exactly one cycle later and nothing else.
     - record E2 (attempts 2 to 4); ``python3 -m pytest model``
   * - R6.3
     - In record E1 the metal-only ECO broke the slew limit at ss on 20 pins, and the stage found it
       only after routing.
     - serious
     - The mapper places each cone in a group first, buffers nets near their drivers, builds a kept
       read term from base functions, estimates every touched net's slew from placement and the
       base's extracted wires before routing and stops over the limit, and compares estimate and
       routed slew after it.
     - record E2; sign-off electrical of run S17
   * - R6.4
     - Release commit 48f8138 failed ``make ci`` on a clean checkout: the floorplan fault's bad-DEF
       maker looked for a placed pin (fixed in 69f01d3).
     - moderate
     - A release commit passes both ``make ci`` and ``make signoff`` from clean checkouts; both are
       recorded for release 1.3.1, and the README says what 48f8138's CI does.
     - runs ci_131b and S17
   * - R6.5
     - The integration notes said that the ECO stage checks that the sign-off's layout and timing
       checks pass on the ECO layout, which read as a result, while E1 failed the electrical check.
     - moderate
     - Each note on the stage says what it checks and what its last run gave.
     - *Integration notes*, Spare cells and metal-only changes
   * - R6.6
     - The ECO's new registers stay outside the scan chains, because the spare flops are not scan
       flops, and the coverage this loses was not stated.
     - moderate
     - The physical document states it for release 1.3.1 (five registers, 16 gates and 10 buffers
       untested by scan) and what a later base's spare group needs to join a chain; the base is
       unchanged.
     - *Physical design*, Scan after a metal-only change; floorplan check on run S17
   * - R6.7
     - E1's ECO netlist was never simulated.
     - moderate
     - The sign-off's gate simulation runs the bench on the ECO netlist, and its equivalence and RTL
       checks compare that netlist with the new RTL.
     - sign-off gatesim, equiv and rtl of run S17
   * - R6.8
     - The stage's own frame check (pins, outline, instances against the base DEF) repeated the
       sign-off's frozen check.
     - minor
     - The frame check is retired; the frozen check starts from release 1.3's final DEF and keeps
       ports, base layers, placement, pins, pin order, outline and the via4 and met5 wires. The GDS
       XOR of every base layer stays, as the mask comparison that the frozen check does not make.
     - sign-off frozen and ``make metal-eco-checks`` of run S17
   * - R6.9
     - The stage's checks on the ECO had no count of the spares in use, and the scan and spare
       checks would have failed on an ECO layout.
     - minor
     - ``make eco-checks`` gives the spare check the stage's list of spares in use and the floorplan
       check its list of new registers; both fail when a line is dropped.
     - ``make eco-checks`` and ``check-eco-lists-fault`` of run S17
   * - R6.10
     - A loss decided in the cycle in which the core takes a snapshot goes into that snapshot, a path
       that the bench cannot place from the ports; a snapshot that repeats the word held during a
       reg reset can set STATUS[7] again.
     - minor
     - Both are written into the interface document. The first is tested in the model alone: the
       bench does not reach it, and the equivalence shows only that the layout does what the RTL
       does there.
     - listed in the README's open items
   * - R6.11
     - The first release run of release 1.3.1 (S16) gave SIGNOFF PASS, but its hand-off check's
       equivalence was rejected: the new register ``snapshot_hold[96]``'s output net had been
       created with plain brackets, which the netlist writer took for a bit of an undeclared bus
       (``\u_regs.snapshot_hold [96]``), so the hand-off netlist held a net without a source.
     - serious
     - The mapper escapes the brackets of a new register's net name as the base's own nets have
       them, and the stage's routed-slew step reads names without dropping the escapes. The release
       runs again from a clean checkout of the fixed commit.
     - runs S16 (the failure) and S17
   * - R7.1
     - SG1: the locked calibration bench instantiates the sequencer and the elastic buffer by their
       ports, so a new input of either would be left open there.
     - serious
     - The new inputs (core rate, remainder weight, phase coefficient, gap limit) default to their
       75 MHz values, 525, 64, 3,995 and 136. Both simulators take the defaults: the locked
       calibration logs are unchanged, and a probe with a default of 630 failed the advance check by
       186 samples in both.
     - ``make calibration`` (168 checks, both simulators) of run S19
   * - R7.2
     - SG2: the bench runs at design.json's first clock, which must stay at 13.333 ns for the locked
       bench, while the power check runs the workload at the SDC's period.
     - moderate
     - The workload entry alone carries ``+period_ns=11.111``, which the bench takes before the
       appended 13.333; it never sleeps, so the 75 MHz expectations do not enter it. The gate
       simulation runs it on the netlist, and power is compared with release 1.2's 70 mW.
     - sign-off bench, gatesim and power of run S19
   * - R7.3
     - SG3: figures derived from the core period (the crossings' maximum delays, the scan ports'
       func budget) would stay at 75 MHz values, and an SDC left at 75 MHz would pass the sign-off.
     - serious
     - The SDC derives both from the core period (a quarter of it for the scan ports), which the
       variable CORE_PERIOD can set for a timing run of another grade; the sign-off configuration
       holds ``period_ns`` to at most 11.111 ns by a goal, which a run with the core at 13.333 ns
       fails.
     - sign-off sdc, constrained and goals of run S19; the goal's failure at 13.333 ns in record S19
   * - R7.4
     - SG4: at 90 MHz the 2K lock bound at G = N/4 (5,120 samples) is about 50,400 core cycles,
       above the 50,000 of a restart run, so the cycle limit binds first.
     - moderate
     - The specification derives the restart budget at 90 MHz. The restart set at 90 MHz searches
       the positions again, runs past 50,000 cycles and reports lock in samples and cycles apart;
       the 4K rows are restated at 90 MHz.
     - ``make restart-set-90``, ``restart-four-state-90`` (doc/restart_runs_90.rst)
   * - R7.5
     - SG5: deriving the field's reciprocal and phase term at burst start would lengthen the resume
       arithmetic (60 core cycles against the 65.6 that the 2K budget at G = N/32 leaves at 75 MHz).
     - serious
     - The register block derives the weight, phase coefficient and gap limit in 24 core cycles
       after the field's transfer, holding its acknowledge until then; the resume arithmetic reads
       them as registers and keeps its 60 cycles.
     - ``make unit-rate`` (every value from 480 to 840); restart sets at 75 and 90 MHz
   * - R7.6
     - Item 1: constants of the RTL that follow the core clock's rate.
     - serious
     - Each is listed with its 75 and 90 MHz figures (specification, Core clock rate). The gap
       modulus, remainder weight, calibration phase and gap limit follow CORE_RATE (0x17, reset
       525); the time-outs and the wake lead keep their values, with the reason. The model takes the
       rate.
     - model tests; ``make unit-rate``; the 90 MHz bench's fault run with the field left at 525
       (sleep, restart and regs fail)
   * - R7.7
     - Item 2: constraints at 90 MHz, and a release layout that still serves 75 MHz.
     - moderate
     - ``clk_core`` at 11.111 ns in func with 0.4 ns setup uncertainty; port budgets in ns as the
       requirements give them; the other clocks unchanged. The sign-off's timing group runs on the
       release layout with the core at 13.333 ns.
     - run S19 and its 75 MHz timing run
   * - R7.8
     - Item 3: the function at 90 MHz is tested only by a bench computing its expectations at 75
       MHz.
     - serious
     - A generated copy of the bench, the calibration bench and the restart set at 90 MHz
       (``tests/speed/``) with the field at 630, each with a fault run.
     - ``make bench-90``, ``calibration-90``, ``restart-set-90`` and their fault runs in run S19
   * - R7.9
     - Item 4: timing at 90 MHz, fixed at its cause.
     - moderate
     - Placed timing met every class; the one failing class, the shift-mode reset path from
       ``rst_adc_n`` (-3.2 ns), came from the clock tree stage's move of the adc synchronizers,
       which now stay where their reset is driven from afar. No RTL stage and no multicycle path
       were added.
     - record L24
   * - R7.10
     - Item 5: the layout anew on release 1.3's outline and pins, with the spare groups that record
       E2 asked for.
     - moderate
     - The sign-off's frozen check starts from release 1.3's rebuilt final DEF and keeps ports,
       pins, pin order and outline; two spare groups beside the register port's read flops and in
       the trunk's column; clock trees, IR drop and power at 90 MHz. The global route's remaining
       edges are listed with their cause.
     - sign-off frozen, clocks, ir, power of run S19; check-spares; record L24
   * - R7.11
     - Review a: release 1.3.1's five ECO registers lie outside scan (31 cells untested by scan).
     - moderate
     - Laid out anew, release 1.4 synthesizes them as ordinary scan flops in the chains; the
       floorplan check names each on a chain and fails on a synchronizer named instead.
     - check-floorplan and its fault run in run S19
   * - R7.12
     - Review b: the ECO stage's pre-route slew bound became the limit itself, while record E2
       measured estimates up to 0.069 ns below the routed slew.
     - minor
     - The mapping is left as it is, so that release 1.3.1's layout does not change; the stage's
       notes say why the routed comparison that follows suffices (it fails the stage on any routed
       slew over the limit, seen failing on a raised and on a missing row), and the sign-off's
       electrical check covers every pin.
     - ``scripts/README.rst``, Metal-only ECO; record E3
   * - R7.13
     - Review c: the ID register reads the same in releases 1.3, 1.3.1 and 1.4.
     - minor
     - The integration notes say how software tells the releases apart (CORE_RATE reads 0 before
       release 1.4); the physical design says what a revision field that a metal-only change can set
       needs of a later base.
     - *Integration notes*, Release 1.4; *Physical design*, Revision field after a metal-only change
   * - R7.14
     - Review d: release 1.3.1 changed rtl/ in place and turned the main configuration into the
       ECO's, against the requirements' form of an ECO.
     - serious
     - Its RTL and test change stands as a patch in ``eco/`` against release 1.3's sources, applied
       by ``make signoff-1.3.1`` to a copy, with its own sign-off configuration (same limits, a
       [frozen] table, its own goals); ``make signoff`` signs off both releases from a clean
       checkout and records each step's time.
     - record E3; run S19
   * - R7.15
     - The 90 MHz bench's acq_4k missed its frequency tolerance: a window whose guard lies before an
       integer-offset step of the rotator and whose copy after it measures the step too, and the
       step's place in samples follows the core clock (release 1.3.1 passed at 75 MHz by chance).
     - serious
     - The correlator drops the fractional frequency report of the one window that spans a step.
       This changes release 1.3.1's function at 75 MHz as well; the locked bench passes unchanged.
     - ``make bench-90`` (acq_4k); ``make unit-step`` and its fault run (mutant 26)
   * - R7.16
     - At 90 MHz four restart runs lost their resume: ``sleeping`` fell in the cycle of the resume,
       one cycle before the lock detector left locked, so a status snapshot in that cycle showed the
       previous burst's lock (release 1.3.1 has the same window).
     - serious
     - ``sleeping`` falls with the lock detector's answer to the resume, one cycle later.
     - ``make restart-set-90`` and ``restart-search-90`` (119 of 119); the 75 MHz restart set
       unchanged
   * - R7.17
     - The floorplan check's utilization reads 47.09% on the frozen outline, over its 46% +- 1
       point.
     - minor
     - The outline stays, since release 1.4 must drop into the chip; synthesis for area gained 0.07
       point at the cost of 0.19 ns of placed slack and was not taken. The miss is listed, and the
       project's checks now read a listed item as a miss that fails once it passes.
     - check-floorplan; ``signoff/pending`` row ``floorplan_utilization``
   * - R7.18
     - The register port's spare group stands at a fixed floorplan point, while the read flops move
       with each RTL change (81 um away in L33).
     - minor
     - The point follows the release RTL's placement, and the spare check fails the layout when the
       flops' middle lies more than 40 um away.
     - check-spares and its fault run
   * - R7.19
     - Mutant 91 of the core rate logic (bit 6 of the gap remainder's subtraction) survives the
       locked bench: it shows only after a lower rate is written while the remainder is large.
     - minor
     - A unit bench of the gap arithmetic writes a lower rate after a run at a higher one.
     - ``make unit-gap`` and its fault run
   * - R8.1
     - DV1: the plan put the samples to the FFT above the delay-line column and the carriers back at
       the first state column, over north macros that sit flush with the core edge and block met1 to
       met4, so every net would detour along the core margin and the pin zones would fail.
     - serious
     - No signal pin stands over a macro: samples west of ``u_corr_mem0``, carriers in the 160 um
       gap, the demapper's bus in the east zone, ``clk_core`` in the clock-entry gap.
     - check-floorplan on the slot (pin zones from the placed columns, whole pins inside); global
       route of L40
   * - R8.2
     - DV2: three band rows on a 919 um band put the capture flops at the macros' pin edges 123 to
       160 um from a group, over the 110 um reach; the strip's two special groups came from its own
       placement.
     - serious
     - Band rows follow from an 80 um row reach (six), columns from the group's corner reach (28),
       206 groups; the two special groups placed from a placement without them (L45).
     - check-spares on the slot and its fault runs (S26)
   * - R8.3
     - DV3: the project's checks were written for the strip (4:1 die, its group count and register
       group, release 1.2's pin file).
     - serious
     - The checks read the outline's settings and derive the rest from the DEF; the slot has its own
       pin file, written from its first accepted floorplan.
     - every own check and fault run on both blocks, and the hand-off check on the slot (S26)
   * - R8.4
     - DV4: the strip's pins, rows, first column and spare points were chosen, not derived, so
       derived scripts would move them.
     - minor
     - Each outline keeps its chosen and frozen values in its own settings file.
     - the strip's final DEF against S20's SHA-256 in the release run (S26)
   * - R8.5
     - DV5: CI placed and checked the strip alone.
     - minor
     - CI places both blocks side by side in their own build folders, with the floorplan check and
       ``--early`` on each.
     - ``.ci/run`` on a fresh clone (ci_15b), with its time
   * - R8.6
     - AR1: sharing arithmetic to recover the strip's utilization would take 13% of the logic from
       paths that already share their multipliers or whose latency is fixed.
     - serious
     - Plan withdrawn; release 1.4's utilization stays a listed miss on its frozen outline.
     - ``signoff/pending`` row ``floorplan_utilization``
   * - R8.7
     - AR2: a carrier-path latency change moves the integer-offset step by samples, which the locked
       bench does not compare bit for bit.
     - serious
     - Release 1.5 changes no RTL; a later change keeps the cycle count from ``fft_car_valid`` to
       the integer-offset and scattered-pilot results or compares with the previous RTL at the ports.
     - no file under ``rtl/`` differs from 56f462c; the sign-off's RTL and equivalence checks (S26)
   * - R8.8
     - AR3: release 1.4 kills exactly the sign-off's bar of mutants, so a rewritten unit can fail the
       mutant check.
     - serious
     - No RTL change in release 1.5; a later RTL change runs ``signoff run --only mutants,coverage``
       on its first RTL, before layout.
     - the sign-off's mutants on both blocks (S26)
   * - R8.9
     - AR4: every routed layout had gcell edges over the adjusted capacity.
     - serious
     - Three attempts at the slot's cause (global density, a screen on the trunk's rows, a screen on
       the time filter's spot); the trunk screen was taken and the rest is listed with its cause.
     - L40 to L43 (record L40); README open items
   * - R8.10
     - AR5: the floorplan check's 46% +- 1 point reads as one figure, so a result under 45% was not
       seen as a band.
     - minor
     - The check states both ends, 45% to 47%; the slot's die area goal spans the same band.
     - check-floorplan; the sign-off's ``die_area`` goal (S26)
   * - R8.11
     - Item 1: outline-driven scripts and checks, one setting choosing the outline.
     - serious
     - ``OUTLINE`` chooses ``flow/outline_strip.tcl`` or ``flow/outline_2x1.tcl``; columns, zones,
       band, pins, spare rows and columns, trunk span and supply sources are derived by query.
     - the strip built from the release commit gives release 1.4's final DEF exactly (S26)
   * - R8.12
     - Item 2: floorplan of the slot.
     - serious
     - Die exactly 2:1, core sized at the first floorplan for 46% (644 rows) and held; macros in two
       rows of four with the strip's gaps; unit placement read at placement (record L40).
     - the sign-off's ``die_aspect`` and ``die_area`` goals; check-floorplan (S26)
   * - R8.13
     - Item 3: pins on the slot.
     - serious
     - Same sides, bus order and grouping as the strip, none over a macro, then fixed from the
       slot's pin file; the integration notes give the pin table.
     - check-floorplan; the hand-off check's pin comparison (S26)
   * - R8.14
     - Item 4: clock and reset trees of the slot.
     - serious
     - Root at the band's centre, trunk over the slot's span, clkinv_16 climb, free-running chain
       closed with finer steps, tree stage stopped at a foreseen insertion over 3.5 ns; the adc
       domain placed together at placement, the tree stage moving no cell.
     - the clock check on the extracted final layout; the sign-off's recovery and removal (S26)
   * - R8.15
     - Item 5: grid, spares and scan of the slot.
     - serious
     - met5 straps on the chip grid's tracks, fed at both ends, two via4 per macro supply column;
       supply sources generated from the DEF; spares from the reach; eight chains by location.
     - the sign-off's IR drop; check-supply, check-spares, check-scan and their fault runs (S26)
   * - R8.16
     - Item 6: routing and timing of the slot.
     - serious
     - Global route judged before detailed routing, the remaining edges listed with their cause;
       path classes at placement; setup and hold in both modes at ss and ff, and the 75 MHz run.
     - L40 (path classes); the sign-off's timing and the timing run at 13.333 ns (S26)
   * - R8.17
     - Item 7: sign-off configuration and CI for both blocks.
     - serious
     - ``signoff/baradero_sce_2x1.toml`` includes its locked limits, freezes nothing; ``make
       signoff`` builds release 1.3, 1.3.1, 1.4 and 1.5 with each step's time; CI places both.
     - S26 (``build/times.txt``); ci_15b
   * - R8.18
     - Item 8: release 1.5 from a clean checkout.
     - serious
     - ``make ci`` and ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout beside the lock,
       ``--release`` after it; the README's table of both blocks.
     - ci_15b, S26, S27 (S22 stopped on memory on release 1.3.1's side; S24's slot clock check read
       the strip's layout, R8.27)
   * - R8.19
     - Review a: the clock check gave ``clk_core`` 3.457 ns where the flow's figure was 3.333 ns.
     - moderate
     - Cause: the check estimated the tree stage's DEF with every clock net priced as met3 (record
       C1). The release run's check reads the final layout with the sign-off's extraction, and the
       slot's tree stage foresees that figure with an allowance measured on the slot (0.05 ns).
     - check-clocks in S26; ``make clock-terms`` (record C1)
   * - R8.20
     - Review b: the strip's write-side reset synchronizers stay about 2 mm from the adc logic and
       the adc tree reaches them there (1.490 ns).
     - minor
     - On the slot the placement stage keeps the adc domain together and the tree stage moves no
       cell; the strip keeps its tree (*Physical design*, What the strip keeps).
     - check-clocks (``clk_adc`` insertion) on both blocks in S26
   * - R8.21
     - Review c: the 90 MHz bench had run neither at gate level nor in four states, nor the restart
       faults at 90 MHz.
     - moderate
     - ``make bench-90-gates`` on the slot's hand-off netlist, ``make bench-90-four-state`` and
       ``make restart-faults-90``, each with a fault run.
     - S26 (slot's side)
   * - R8.22
     - Review d: the sign-off's branch coverage counts the locked bench alone, which never writes
       CORE_RATE.
     - minor
     - ``make coverage-merged`` reports the locked bench, the 90 MHz bench and the unit benches
       merged, beside the sign-off's figure.
     - S26 (slot's side); *Verification plan*, Merged coverage
   * - R8.23
     - Review e: the README's overflow wording did not say what the figure counts.
     - minor
     - The README and record L40 say it in the router's terms: edges whose global routes need more
       tracks than the capacity left after the layer adjustments, none more than the real tracks.
     - README open items; record L40
   * - R8.24
     - Review f: rows for the derivative's faults, findings and items.
     - minor
     - This table.
     - rows R8.1 to R8.27
   * - R8.25
     - The continuous integration's layout targets ``ci-layout-strip`` and ``ci-layout-2x1`` ran
       nothing: they are phony, and make looks up no plain pattern rule for a phony target, so the
       CI that passed on 8f75393 placed neither block (found in the first CI run of release 1.5's
       commit, whose log read "Nothing to be done").
     - serious
     - The two targets take a static pattern rule (commit fc4fba3).
     - ``make -n ci`` lists both layouts; ci_15 placed both blocks
   * - R8.26
     - Three sign-off runs at once ran the machine (47 GB) out of memory in S22, and the kernel
       stopped release 1.3.1's sign-off.
     - moderate
     - ``make signoff`` lets at most two sign-off runs go at once (``scripts/signoff_slot.sh``,
       commit 88dd6bd).
     - S24 and S26, all three sides
   * - R8.27
     - The release run's clock check on the slot read the strip's final layout and parasitics: its
       paths came from variables that the Makefile sets when it is read, for the default outline.
       S22 and S24 therefore gave the slot the strip's figures (``clk_core`` 3.301 ns, ``clk_adc``
       1.340 ns at ss); found on reading S24's slot log beside the sign-off's ``clk_adc`` latency.
     - serious
     - Each side names its own final DEF and parasitics (commit a2a816c). The slot's check, run by
       hand on S24's layout, read ``clk_core`` 3.185 / 0.289 ns and ``clk_adc`` 0.785 / 0.015 ns at
       ss.
     - check-clocks on the slot in S26
   * - R9.1
     - A window that the FFT engine abandons (a new window starting before it has N samples, as after
       a context load into a window under way) was taken for a symbol that comes back. The time
       filter tagged a window move with ``symbols_sent`` - 1, so the ramp came one pass late (2K,
       G = N/32 to N/8, 75 and 90 MHz), and the sleep drain waited for the abandoned window until its
       time-out, which dropped the context at every later sleep until a core reset.
     - serious
     - The sequencer follows each window at the FFT port and counts in ``symbols_lost`` every window
       that is abandoned or cut by a sleep; the move tag is ``symbols_sent - symbols_lost - 1`` and
       the drain waits for ``symbols_sent - symbols_received - symbols_lost`` (*Carrier front end*,
       Window-move ramp; *Sleep and resume*, Sleep entry).
     - ``sce_abandon_tb``, six runs, and its fault run (``make extra-abandon extra-abandon-fault``)
   * - R9.2
     - A core reset presented the reg side with a held status word of zeros: CALIBRATION read 0 just
       after the release, and after a reset during an off count STATUS[5] read 0 although the core
       was asleep.
     - minor
     - The held word resets to the core's reset values (CALIBRATION 9,142,857, STATUS[5] = 1)
       (*Baradero-SCE interface*, Reset of one domain alone).
     - ``sce_regs_reset_tb`` runs ``held_word`` and ``held_sleep`` and the fault run
   * - R9.3
     - A write taken in the first ``clk_reg`` cycles after a reset of the reg domain alone was lost
       when the core side's acknowledge was 1: the request toggle and the acknowledge's synchronizer
       reset to 0, so the reg side launched at once and flipped the toggle to the acknowledge's
       value. The CORE_RATE acknowledge, set from the synchronized toggle when the derivation ended,
       could stand for an edge that the core side never took.
     - serious
     - The reg side launches nothing until its synchronizer holds the core side's acknowledge, and
       the core side acknowledges CORE_RATE when it takes it and takes no other transfer during the
       derivation (*Baradero-SCE interface*, Configuration copies and Reset of one domain alone).
     - ``sce_regs_reset_tb`` runs ``handshake_sleep``, ``handshake_threshold`` and
       ``handshake_rate`` and the fault run
   * - R9.4
     - After a core reset in the middle of a symbol's carriers, the rest of that symbol was numbered
       from the first carrier after the release, so carriers that this numbering took for pilots
       wrote channel state, and the next symbol did not come out as after a reset.
     - minor
     - ``sce_cpilot`` takes no carrier before the next ``fft_car_first`` (*Carrier front end*, Carrier
       numbering and tables; *Baradero-SCE interface*, Reset of one domain alone).
     - ``sce_carrier_reset_tb``, eight runs, and its fault run
   * - R9.5
     - The specification did not state eight things that the RTL does: the invalidate pass at every
       integer-offset decision, the report drop at a resume between samples w + 3 and w + 7, a stop
       left without CONTROL, samples kept in the buffer when the wake lead covers the off length,
       the core clock during a sleep, the calibration bound under ADC pauses, ``context_valid`` one
       cycle after ``locked``, and the end of the boundary wait at a loss of lock.
     - minor
     - Each is stated where a reader looks for it (*Carrier front end*, *Carrier back end*, *Timing
       recovery*, *Baradero-SCE interface*, *Sleep and resume*, *Integration notes*).
     - documents only
   * - R9.6
     - Both blocks change with the RTL, so the release run could no longer hold the strip to release
       1.4's final DEF, and the slot had no frozen start.
     - moderate
     - ``make signoff`` rebuilds release 1.5's commit, checks both of its final DEFs by SHA-256 and
       gives them to the sign-off as the frozen starts of the strip and the slot (ports, pins, pin
       order and outline). Release 1.3.1's ECO form and the metal-only ECO stage stay in the tree,
       outside the release run and CI; they last ran in S26 at commit a2a816c.
     - sign-off ``frozen`` on both blocks in S28
   * - R10.1
     - ``symbols_sent`` and ``symbols_lost`` restart at 0 with a core reset, while the FFT engine
       goes on returning the windows that it holds, or completes an open one with the samples sent
       after the release, and those symbols were counted in ``symbols_received`` and numbered by the
       time filter. The next window move was applied one pass early, and the next sleep drain ended
       with the burst's last complete window still in the FFT engine (2K, G = N/32 to N/8, 75 and
       90 MHz).
     - serious
     - The sequencer counts in ``symbols_unmarked`` each symbol whose first carrier comes while no
       window counted in ``symbols_sent`` is outstanding; the move tag is ``symbols_sent +
       symbols_unmarked - symbols_lost - 1`` and the drain waits for ``symbols_sent +
       symbols_unmarked - symbols_received - symbols_lost`` (*Carrier front end*, Window-move ramp;
       *Sleep and resume*, Sleep entry; *Baradero-SCE interface*, Reset of one domain alone).
     - ``sce_window_reset_tb`` and its fault run
   * - R10.2
     - A sleep command taken after a core reset, before the first carrier of a window from before
       the reset has come back, found nothing outstanding: the off count started while that window's
       carriers were coming, the clock could stop with ``dmp_valid`` high and the next drain ran
       into its time-out. A window open at the reset was neither waited for nor held, so the FFT
       engine completed it with samples of the next burst (2K and 4K, 75 and 90 MHz).
     - serious
     - ``sce_regs`` keeps, out of the core reset's reach, whether the FFT engine may hold windows of
       the block. When it may, the drain after a core reset waits until the FFT engine's latency
       bound of 8,192 core cycles, a rule of the interface, has passed since the release and
       since the last sample that could complete an open window, and a drain that ends while such a
       window may be open, or a core reset during an off count, raises ``smp_hold`` (*Sleep and
       resume*, Sleep entry and Resets during a sleep; *Baradero-SCE interface*, Sample ports and
       Reset of one domain alone).
     - ``sce_sleep_reset_tb`` and its fault run
