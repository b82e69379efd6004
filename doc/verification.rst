Baradero-SCE verification plan
==============================

The design is verified at the top level by the self-checking testbench ``baradero_sce_tb``, written
from the specification, and by the reference model in ``model/``, written from the unit documents.
The sign-off command runs the bench on the RTL and on the netlists, measures coverage and draws
mutants. The project's own scripts cover the targets that the sign-off command does not measure.

Reference model and cases
-------------------------

``model/`` holds a DVB-T/H signal generator after EN 300 744 (2K and 4K, every guard interval,
continual and scattered pilots, TPS carriers), a channel model (echoes, Doppler, carrier and
sample-clock offsets, noise, 12-bit ADC) and bit-exact models of the sample path and of the carrier
path from the FFT's carriers to the demapper words. ``python3 -m model.gen_cases`` writes every case
in ``tests/cases/`` from fixed seeds, and ``python3 -m pytest model`` checks the generator and that
the committed cases are current. The cases are described in ``tests/cases/README.rst``.

Bench runs
----------

The bench has twelve runs, selected by ``+test=NAME``. Every run checks every output for unknown
values after reset, checks that the demapper outputs hold between carriers, and ends with ``BENCH
PASS``. Together the runs took 36.8 s in Verilator in sign-off run M3, 40.2 s in S10 and 36.4 s in
S11, against the sign-off's budget of 40 s, which it notes but does not fail.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it checks
     - Findings covered
   * - ``workload``
     - 24-sample burst from an empty buffer (``FIGURE cycles_per_sample``, buffer never full), fixed
       latency from buffer read to FFT port (``FIGURE sample_latency_cycles``), one carrier every four
       cycles for a whole 4K symbol at the demapper (``FIGURE cycles_per_carrier``), then a 2K burst in
       closed loop at the nominal rate for the power activity
     - DR9
   * - ``samples_2k``
     - FFT-port samples bit for bit against the model, with sample-clock and carrier offsets and a
       full-scale segment at 45 degrees
     - DR13
   * - ``carriers_2k``, ``carriers_4k``
     - demapper words bit for bit against the model, carriers at each of the four slot phases,
       spacing assertions on ``fft_car_valid`` and from ``fft_car_last`` to the next
       ``fft_car_first`` (in every run), edge carriers
     - DR10, DR12
   * - ``acq_2k``, ``acq_4k``
     - closed-loop acquisition: lock time, window position against the true timing, frequency word;
       in 2K a repeated block of samples after lock must move the window by exactly one block, and
       a signal at 0 dB SNR with raised thresholds must lose lock exactly at the third missed peak;
       in 2K STATUS[7] stays clear through acquisition, the block move, a stop and the locked
       reads, is set by that loss, survives a read and a write of bit 7 = 0, clears on a write of
       bit 7 = 1, and stays set when its report lands in the cycle of a clearing write (a
       ``clk_reg`` reset around the third miss places the report in the sixth cycle after the
       release, and a second reset confirms that cycle)
     - DR5, R6.1
   * - ``window_move``
     - closed loop with window moves; the equalized carriers against the transmitted points (MER
       above 20 dB) after each move; then a second acquisition from reset with the model's carriers
       played into the windows, and the demapper words up to and including the first moved window
       bit for bit against the model
     - DR11, R2.2
   * - ``resets``
     - each reset alone in mid-traffic, an access or sample in the first cycle after its release,
       no transfer taken while in reset, mode and copies kept after a core reset alone
     - R2.6
   * - ``sleep``
     - sleep entry in 2K and 4K counting carriers in and out, both valids low while the gate is
       closed; an adc reset then a sleep command, with ``tuner_pwr_req`` falling within the bound; a
       4K sleep longer than a symbol whose resume must lock without a search; then, from reset, a
       sleep in full search that cuts the correlator's first window after its guard peak (below);
       STATUS[7] stays clear after each sleep and wake-up and after the adc reset that drops the
       context while locked
     - DR7, DR8, R2.3, R3.5, R6.1
   * - ``restart``
     - three runs of the restart set (``g32_worst``, ``g16_late``, ``g4_worst``), each from
       power-on, described under *Restart runs*
     - DR4, DR5, DR15, R2.1, R2.4
   * - ``resume_offset``
     - a resume context 100 samples off locks within the bound, one 1,000 samples off falls back and
       acquires
     - DR6
   * - ``regs``
     - every register, a reg reset alone in 4K with lock held and a read in the first cycle after its
       release, two configuration writes while the core clock is stopped with the status registers
       held, and CALIBRATION against its exact value from the bench's clock periods; STATUS reads
       0 in bit 7 after reset, after the reg reset with lock held and after run = 0
     - DR14, R2.6, R6.1

Sleep in full search
~~~~~~~~~~~~~~~~~~~~

The last part of the ``sleep`` run acquires the ``resume`` case (2K, G = N/4) from reset, with the
signal moved so that the guard peak falls at sample 2301, inside the eligible part of the
correlator's first window (samples 2175 to 2559). The sleep command goes in four blocks after the
peak, with no context, so the boundary wait is skipped and the sleep cuts the window after sample
2417. The burst restarts the history, and none of the window's block ends after the wake-up is
eligible. The window must still be reported at its end, sample 2559, with the peak from before the
sleep (*Timing recovery*, Eligibility and passes), so the detector must leave search for verify by
sample 2563. The run fails when STATUS still shows search at sample 2571, which allows for a
snapshot eight ``clk_reg`` cycles old and the read, or shows verify before sample 2559. Without the
report the first peak of the burst would need N + G/4 = 2,176 samples of history. The check catches
mutant 96 of the sign-off draw (run M3).

Abandoned windows
~~~~~~~~~~~~~~~~~

The bench ``sce_abandon_tb`` (``tests/extra/abandon_tb.sv``) drives the block's top with the same
source, FFT model, monitors and register host, and the sign-off runs it as an extra bench. Each of
its six runs acquires a periodic 2K case (G = N/32, N/16 or N/8), pauses the ADC 20 samples after a
window start and loads a context with timing G - 1 - x, with x from 0 to 7. The next window starts
22 to 28 samples into the one under way, the FFT engine abandons that one, and the resume peak
settles the grid. Three runs are at 90 MHz, with CORE_RATE = 630.

.. list-table::
   :header-rows: 1

   * - Runs
     - Input
     - Checks
   * - ``move_2k_g32``, ``move_2k_g16``, ``move_2k_g8``
     - the signal one block later, four windows after the settling shift, so that every channel
       estimate comes from a window after it
     - the window moves by one block. The case repeats every four symbols, so the moved symbol and
       the two after it must match the symbols four later within -10 dB, each carrier weighted by
       its two ``dmp_h2`` (-16 to -19 dB with the ramp in the pass of the moved symbol, +0.8 to
       +2.2 dB with it one pass late)
   * - ``sleep_2k_g32``, ``sleep_2k_g16``, ``sleep_2k_g8``
     - a calibration window, then SLEEP_LENGTH 20, 60 or 40, WAKE_LEAD 2 and SLEEP_COMMAND
     - ``tuner_pwr_req`` falls within FFT_LATENCY + 4 (Kmax + 1) + 200 core cycles and five sleep
       cycles of the last FFT-port sample, with every carrier out of the demapper port, and the
       burst resumes and locks within two symbols

``make extra-abandon`` builds the bench and runs all six. ``make extra-abandon-fault`` applies
``tests/extra/abandon_fault.patch`` to a copy of the RTL, which takes every window start for a
symbol that comes back, and passes only when every run fails on the move's symbol or on a drain
that has not ended 100,000 core cycles after the stop.

Windows across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench ``sce_window_reset_tb`` (``tests/extra/window_reset_tb.sv``) drives the block's top with
the same source, FFT model, monitors and register host, and the sign-off runs it as an extra bench.
Each of its eight runs acquires a periodic 2K case (G = N/32, N/16 or N/8) with the FFT model's
latency set between 300 and 2,500 core cycles, and then holds ``rst_core_n`` low for 2 to 41 core
cycles while the model goes on. A ``complete`` run resets in the cycle after a window's N-th sample
reaches the FFT port, before its first carrier comes back. An ``open`` run resets 1,300 to 1,900
samples into a window, once every earlier carrier has come back, and the model completes the window
with the samples sent after the release. The run fails unless that window's carriers all leave the
demapper port and the detector searches and locks again. Four runs are at 90 MHz, with CORE_RATE =
630.

.. list-table::
   :header-rows: 1

   * - Runs
     - Input
     - Checks
   * - ``move_complete_g32``, ``move_open_g16`` (75 MHz), ``move_complete_g8``, ``move_open_g8``
       (90 MHz)
     - the signal one block later ten windows after the lock, and again if the step costs the lock
     - the window moves by one block. The moved symbol and the two after it must match the symbols
       four later within -10 dB, as in ``sce_abandon_tb``, and the symbol before the move within
       -5 dB, since it comes after the step with the old window (-14.5 to -18.5 dB and -9.5 to
       -16.9 dB with the mended count; +1.9 to +2.8 dB for the symbol before the move with the
       ramp one pass early)
   * - ``sleep_complete_g16``, ``sleep_open_g32`` (75 MHz), ``sleep_complete_g32``,
       ``sleep_open_g8`` (90 MHz)
     - a calibration window after the lock, then SLEEP_LENGTH 20, 33, 40 or 60, WAKE_LEAD 2 and
       SLEEP_COMMAND
     - as in ``sce_abandon_tb``, with the run's latency in the bound: the off count starts with the
       FFT model empty and every carrier out of the demapper port (7,967 to 9,898 cycles after the
       stop, bounds 8,378 to 10,235), and the burst resumes

After an open window the equalized data settled up to four symbols later than after a complete one
(``move_open_g8``), because that window's carriers, partly from samples after the release, enter the
channel state. ``make extra-window-reset`` builds the bench and runs all eight, three at a time, in
45 s, each run 4 to 8 ms of simulated time. ``make extra-window-reset-fault`` applies
``tests/extra/window_reset_fault.patch`` to a copy of the RTL, which stops the count in
``symbols_unmarked``, and passes only when every run fails, the move runs on the symbol before the
move and the sleep runs on carriers still in the FFT model when the off count starts (456 to 585
cycles after the stop).

A sleep command after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench ``sce_sleep_reset_tb`` (``tests/extra/sleep_reset_tb.sv``) drives the block's top like
``sce_window_reset_tb`` and takes 2K and 4K cases. Each of its nine runs acquires a periodic case
with the FFT model's latency set between 900 and 2,500 core cycles and SLEEP_LENGTH (20 to 59) and
WAKE_LEAD 2 written, then holds ``rst_core_n`` low for 2 to 41 core cycles while the model goes on
and presents SLEEP_COMMAND so that it is taken in the first ``clk_reg`` cycle after ``rst_core_n``
rises. The context is not valid, so the entry skips the boundary wait. A ``complete`` run resets in
the cycle after a window's N-th sample reaches the FFT port, before its first carrier comes back; an
``open`` run resets 200 to 3,000 samples into a window, once every earlier carrier has come back,
and the model abandons that window at the next window start. ``open_4k_g32_off`` also holds
``rst_core_n`` low for 19 cycles at the fourth sleep edge of the off count. Five runs are at 90 MHz.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - sleep after the reset
     - the off count starts with the FFT model empty, every carrier out of the demapper port and
       ``dmp_valid`` at 0, within 1,000 + max(8,192, latency + 4 x carriers) + 200 core cycles and
       five sleep cycles of the release; ``dmp_valid`` is 0 at every sleep edge of the off count
   * - wake
     - the first FFT-port sample of the burst starts a window, and the detector locks within ten
       symbols
   * - next sleep, after a calibration window
     - as in ``sce_window_reset_tb``: the off count starts with the FFT model empty and every carrier
       out of the demapper port within the run's bound of the stop, and the burst resumes

``make extra-sleep-reset`` builds the bench and runs all nine, three at a time, each run 5 to 10 ms of
simulated time. ``make extra-sleep-reset-fault`` applies ``tests/extra/sleep_reset_fault.patch`` to a
copy of the RTL, whose drain neither waits for a window from before the reset nor cuts one that may be
open, and passes only when every run fails: the ``complete`` runs with carriers still in the FFT
model when the off count starts, the ``open`` runs with FFT-port samples before the first window start
after the wake. That the core takes the FFT engine to hold nothing after a reset of every domain is
checked by the ``resets`` run of the locked bench, whose sleep command after power-up must end in an
off count within 20 sleep cycles and whose samples must flow after the wake without a window start.

Restart runs
------------

The restart requirement is checked by a set of 28 runs of the bench, each a separate simulation
selected by ``+test=restart +restart=NAME``. Every run starts warm, as the host brings the block
there. It writes a resume context through the register port (CONTEXT_TIMING, CONTEXT_CFO and
CONTEXT_MISC with bit 16), starts the ADC, waits for the lock on that context and one more window,
and issues a sleep command just after a window start, so the sleep entry ends that window. The
sleep clock is nominal and no calibration window completes, so CALIBRATION keeps its reset value,
which is exact for the bench's clocks.

The run's phases are set from the bench. Holding one rising edge of the sleep clock after the drain
(by less than one and a half sleep cycles) places the off count against the signal, and moving the
off length by up to twelve sleep cycles then gives burst start at a chosen sample position in the
symbol. Off lengths above 100 sleep cycles run the middle of the count on a sleep clock whose cycle
is exactly 279 samples shorter, and the ADC source moves its signal on by those samples when it
restarts. An early ADC comes back during the wake lead, with its first edge at a chosen phase of the
core clock and the capture that must be burst start 205 ns after the count end. A late ADC comes
back after the count end with a lead of 0.

Each run counts core cycles from the end of the off count to its last check and fails at 50,000 or
more. Its checks are:

* the sleep entry at the window end with every carrier out, ``tuner_pwr_req`` falling three sleep
  cycles after the held edge and rising W sleep cycles before the count end, both valids low while
  the core clock is stopped;
* the two samples read before the sleep leave the FFT port first and continue the samples before
  the sleep, and then every ADC sample from burst start reaches the FFT port exactly once and in
  order up to the lock, matched by magnitude against the samples that the source drove;
* burst start lies between the core clock's start and the opening of the write side (eight core
  cycles and three ADC edges after the count end, or six ADC edges after a late ADC's first edge),
  so no sample taken after the opening is lost and none taken before it is delivered;
* the burst starts in resume and never searches, and the lock, read from STATUS, comes within two
  2K symbols of burst start, 2(2048 + G) samples for the guard fraction of the run (up to five
  samples late, from the status snapshot and the register read);
* every window start of the burst lies in the case's ISI-free part, and STATUS shows no overflow;
* in the two runs whose off time ages every estimate past 254 symbols, fewer than a tenth of the
  carriers of the first symbol after the wake come out without a channel.

Every output is checked for X and Z on every core cycle after 50 ns, and the whole set also
runs in the four-state simulator. The runs of the set are listed below.

.. list-table::
   :header-rows: 1

   * - Runs
     - Off length (sleep cycles)
     - What they cover
   * - ``*_shortest``, ``g8_short``
     - 3 and 5
     - 3 is the shortest count that the handshake does not lengthen (from *Sleep and resume*; no
       run goes below it)
   * - ``*_worst``, ``*_edge``, ``*_band*``, ``*_quarter``, ``*_late``
     - 40 to 900
     - burst start just before and just after the position at which the resume peak moves to the
       next symbol, found by sweeps with ``+restart_position=N``, and the ADC back before and after
       the core clock
   * - ``*_ages``
     - 1,940 (2K, G = N/32) and 2,340 (G = N/4)
     - every estimate age saturates, and the channel is still used
   * - ``*_longest``
     - 256 G: 16,384 to 262,144
     - the longest off time of *Sleep and resume* (Accuracy), on the compressed sleep clock

Each 2K guard interval and 4K at G = N/32 and N/4 are covered, from the repeating cases of
``tests/cases``. The 4K runs report their lock against two 2K symbols at the same guard fraction,
and the floor of one agreeing peak is N + G/4 samples (4,128 at G = N/32, 4,352 at G = N/4).

``make restart-set`` runs the set in the two-state model, two runs at a time (37 s), and ``make
restart-four-state`` in the four-state simulator, one run at a time (46 s). Both fail when a run
fails and its miss is not listed in ``signoff/pending``. ``make restart-table`` writes the table below from their logs,
and ``make restart-faults`` shows that the checks fail on bad input. A sample dropped from the FFT
port's view of ``g32_worst`` and a sample repeated in it each fail the run with a lost or repeated
sample, and ``tuner_pwr_req`` forced to X for three core cycles fails the four-state run with an
unknown output.

.. include:: restart_runs.rst

Twenty-two runs pass in both simulators, with the same figures. The misses are listed in
``signoff/pending``:

* ``restart_lock_4k``. Six of the eight 4K runs lock after two 2K symbols. Only the positions just
  before the move to the next symbol (``k32_edge``, ``k4_edge``) lock in time.
* ``restart_cycles_4k``. The 4K runs that lock on the symbol after burst start also run past
  50,000 core cycles.

Before the correlator restarted its history with ``resume_valid`` as well as with burst start, 2K at
G = N/32 with burst start 35 to 48 samples into the guard interval fell
back to full search and locked 10,562 samples (``g32_band_end``) and 12,673 samples (``g32_band``)
after burst start. A probe bound into the correlator in a debug build showed the cause in
``g32_band_end``: the seven samples ahead of the pulse kept the phase from before the sleep, while
their guard copies N samples later were corrected, so the seven early pairs summed to (-27, 5)
against (42, -3) for the eleven later ones and the check point's window gave C = (9, 4) against
E = 175, below both thresholds. With the history restarted by the pulse, both runs lock on the
resume (2,114 and 4,218 samples), sweeps of ``g32_band``, ``g32_band_end`` and ``g32_worst`` with
``+restart_position`` from 28 to 60 had a worst lock of 4,221 samples, and the worst case of the
budget is exactly two 2K symbols (*Timing recovery*, Resume). The same turned pairs weakened the
first resume peak at the longer guards too, by up to 7 of at least 32 pairs; their sweeps showed no
miss before the fix.

The sweeps that placed the worst positions moved burst start in steps of one to 32 samples around the
quarter-guard point at one block alignment each, so a worse alignment may exist. The warm start uses
a context that the bench computes from the case, not one read back from an earlier burst. The two-sample
error of the predicted resume peak in the G = N/32 runs comes from the warm start's grid, whose
settling shifts (-2, then +4) moved it off the bench's exact context, and the first peak after the
lock corrects it. Holding a sleep-clock edge stretches one sleep cycle by up to one and a half
cycles, which the real sleep clock never does. It is a bench device that places burst start in the
symbol, and the sleep-clock calibration bench below runs the sleep clock at its true rate instead.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it does
   * - floorplan
     - ``make check-floorplan``
     - holds the placed design and the flow's settings to the floorplan and scan targets: outline
       4:1, utilization, macro places and orientations, channels, keep-outs, pin sides, routing
       layers, scan chains
   * - spare cells
     - ``make check-spares``, ``make check-spares-fault``
     - holds the spare groups to their plan: count and kinds, each cell fixed at its floorplan place,
       every input on its group's tie, every output open, every placed cell within 110 um of a
       group's centre; the fault run shifts one group by 200 um (*Physical design*, Spare cells).
       On a metal-only ECO (``make eco-checks``) the spares that the stage lists as used must each
       be off its tie and drive a load, and the others are counted free; the floorplan check's scan
       items name the ECO's registers as outside the chains. ``make check-eco-lists-fault`` drops
       one line of each list and sees both fail
   * - clocks
     - ``make check-clocks``
     - insertion delay and skew of every clock at the slow and fast corners after the clock tree,
       against 3.5 / 0.6 ns (``clk_core``) and 3.0 / 0.5 ns (``clk_adc``)
   * - scan
     - ``make check-scan``
     - shifts a pattern through every chain of the final netlist in shift mode
   * - unknown outputs
     - ``make check-xprop``
     - four-state simulation of the netlist from unknown, asserting no unknown control output after
       the resets
   * - equivalence
     - ``make equiv-synth``, ``make equiv-place``
     - proves the synthesized and the placed netlists equal to the RTL
   * - mutant proofs
     - ``python3 tests/mutants/prove.py``
     - proves that mutants 3, 103 and 111 of the sign-off draw of S4 and mutant 103 of run ci_l21
       change nothing that the design reads, and with ``--bad`` that each proof fails without its
       assumption. The clock gates are pass-through in the proofs of S4's mutants, which give every
       register one clock; a gated register keeps its own load conditions
   * - hand-off views
     - ``make handoff-check``, ``make handoff-check-fault``
     - reads the hand-off views back as the chip's owner would (*Integration notes*, Reading the
       views back), the top in both modes, the pins against the frozen pin file and the
       equivalence in two proofs. On the release views of run S14 (layout L23) it gave 169 lines
       passed, and its fault run failed on each of its seven bad inputs, one pin moved by one met3
       track among them. On the release views of run S12 (layout L21) it gave 165
       lines passed and the equivalence no answer in 2,400 s with the clock tree's gate copies;
       folded into their gates, the equivalence gave equivalent (commit 9760cd4). On run S10
       (layout L20) it gave 94 passed and 0 failed with the top read in ``func`` only.
       On release 1.0 (run S6, layout L19) it had failed the hold arc at ``fft_car_i[14]``, 18.2 ps
       above the flat timing at ss_100C_1v60, which the buffers at the far input pins removed
       (record L20).
   * - metal-only ECO
     - ``make metal-eco``, ``make metal-eco-checks``
     - the stage estimates every touched net's slew at ss before routing and stops over the limit,
       and compares the estimates with the routed slews after it (record E2). The checks: every
       layer outside the router's metal and vias, via4 and met5 included, XORs to nothing against
       the base, with the router's layers that differ listed (``eco-layers``; its fault moves one
       cell by one site), and the ECO netlist's proof against the changed RTL fails with one gate
       changed (``eco-equiv-fault``). Ports, pins, outline, cells and places are the sign-off's own
       frozen check, which replaced the stage's frame check in release 1.3.1
   * - clock gates
     - ``make check-gating``, ``make check-gating-fault``
     - counts the clock edges of every macro and register group in the ``workload`` run against the
       accesses and loads, described below

Clock-gate check
~~~~~~~~~~~~~~~~

Every macro is clocked through a gate in its memory wrapper, enabled by ``cs`` with no look-ahead, and
every register group ``<group>`` of a datapath unit through a gate ``u_<group>_gate`` enabled by
``<group>_load`` and driving ``clk_<group>``. ``make check-gating`` elaborates the RTL, finds every gate
but the root gate ``u_core_gate`` and every memory wrapper, and writes a monitor that is bound into the
bench for the ``workload`` run. The registers of a group are those that the elaboration shows on
``clk_<group>``. Enables are sampled as the gate's latch samples them, in the low phase before the
edge. A group is counted only while its unit's reset is released, since the register gates are open
while it is asserted. The run fails on any of the following:

* a macro clock edge in a core cycle with ``cs`` low, or macro edges unequal to accesses;
* a group clock edge in a cycle with ``<group>_load`` low, or more group edges than load cycles;
* more idle edges (edges after which no register of the group changed) than the group's bound in
  ``tests/gating/idle_bounds.txt``, or a group without a bound;
* a counter missing from the log, an unparsed counter line, a bench run that fails, crashes or runs
  past 120 s.

An enable that is wider than needed but still drives the gate alone passes the first two rules, so
the bounds catch it. ``make gating-bounds`` writes them from a design run as its idle edges plus 2% of
its load cycles, at least 8 edges, and must be run again when a unit's gates change. A wider ``cs``
is an access by this definition and is left to the bench. ``make check-gating-fault`` ties every
macro's gate enable high in a copy of the RTL and expects the check to fail, and ``make
gating-mutants`` runs two mutants of each gate enable (tied high, and ORed with a second term) and
lists those that the check misses. The figures are in record G1.

Unit benches for the correlator's angle and the offset search
-------------------------------------------------------------

Three unit benches in ``tests/units/`` check results that the bench's closed loops absorb.
``gi_corr_angle_tb`` plays random symbols with a cyclic prefix into ``sce_gi_corr``, each turned so
that its guard correlation has a set angle, one sample every four cycles, in 2K with G = N/32 and
in 4K with G = N/8. Every ``peak_valid`` and ``cfo_frac_valid`` must match a reference of the
correlator, the passes and the CORDIC written from *Timing recovery*, bit for bit and at its sample,
and the reference's angles must lie within 512 units (2.8 degrees) of the set angles in all four
quadrants. ``cpilot_offset_tb`` plays one symbol of the model's transmitter into ``sce_cpilot`` from
reset at each shift from -8 to +8, in 2K and 4K, and ``int_offset``, the ``int_valid`` pulses and
``sp_phase`` must equal the carrier-path model, so that every one of the 17 shift sums decides a
symbol. ``gi_corr_step_tb`` plays the angle bench's samples with integer steps one sample inside
and one sample outside each edge of the window that spans a step, and every report must match that
reference with the angles taken away that *Timing recovery*, Report timing drops. ``make
unit-tests`` runs the three in Verilator, and ``make unit-tests-fault`` applies mutants 23 and 94 of
sign-off run ci_l21 (record M4) and mutant 26 of the bench's mutant run after the step's drop was
added (``peak_pos`` bit 3 inverted, equivalent before) to a copy of the RTL in the build folder and
expects each bench to fail. The step bench also fails with the drop removed from the RTL.

Core rate unit bench
--------------------

``regs_core_rate_tb`` in ``tests/units/`` drives ``sce_regs`` through its register port, with the
register clock at 24 MHz and the core clock at 90 MHz. It checks the reset values of the four
CORE_RATE outputs (525, 64, 3,995 and 136) and the read of 0x17, then writes every value from 480 to
840 and checks the remainder weight, the phase coefficient and the gap limit against the formulas
of *Baradero-SCE specification* (Core clock rate) and the derivation's 23 busy core cycles. Two core
resets follow, one with CORE_RATE at 630, whose reload must carry it once and restore the derived
values, and one at 525, whose reload must carry no CORE_RATE transfer. ``make unit-rate`` runs it in
Verilator as part of ``make unit-tests``. ``make unit-rate-fault``, part of ``make unit-tests-fault``,
changes the weight's dividend 67,200 to 65,536 in a copy of ``sce_regs.sv`` (the weight round(2^15 /
K), 62 at 525) and expects the bench to fail on the weight at 525.

The model's tests (``model/test_calibration.py``) hold the same formulas, the two dividers bit by bit
over the range, the remainder error below 0.04 samples over the range and below 0.026 at 525, the
resume words at 480, 525, 630 and 840, and a window value at 630. A model with the weight fixed at
2^6 fails three of them, and one with the weight round(2^15 / K) fails two.

The locked bench never writes 0x17, so the field's logic is left to this bench and to the 90 MHz
bench. ``signoff run --only mutants,coverage`` on commit 543548e passed both checks, with 12 more
uncovered points than before the field, all in the CORE_RATE logic of ``sce_regs`` (the write, the
read, the transfer, the held acknowledge and the dividers). Two of its seven surviving mutants lie in
the new logic. Survivor 25 forces bit 0 of the loaded ``cfg_core_rate`` to 1, and this bench kills it
(182 checks fail on a copy with the change). Survivor 91 forces bit 6 of ``remainder_sum - core_rate``
in the sequencer's gap counter to 0. While R < K that difference is below 64, so the mutant changes
nothing, and only a write that lowers K while R is at or above the new value can show it. The gap
counter unit bench below makes that write and kills it.

Gap counter unit bench
----------------------

``sequencer_gap_tb`` in ``tests/units/`` drives ``sce_sequencer`` alone, stopped, in 2K with
G = N/4, with the rate inputs set at once as the register block would derive them. A reference of
the gap counters, written from *Sleep and resume* (Resume arithmetic, Gap cycles), is compared with
``gap_samples`` and ``gap_remainder`` in every cycle. The reference takes the counted and cleared
cycles from the sequencer's own state, and the state machine itself is left to the other benches.

The first part clears the counters with one sample at K = 840 or 630, lowers K to every value from
480 to one below the old value after each count from 1 to 2 K / 64 + 1 cycles of the old K, and
runs 24 more cycles. Beside the cycle-by-cycle comparison, each of these 12,720 cases must end with
Q K + R equal to 64 times the counted cycles, less (old K - new K) for each sample that Q had
counted at the old K. In 2,548
cases R is at or above the new K at the write, and in 1,530 of them bit 6 of R + 64 - K is set.

The second part makes 32 resumes across such a write, eight rate pairs (840 to 480, 525, 630, 700
and 800, 630 to 525 and 480, 700 to 600) with four off times each. A regular stream at the old K
with a context load ends in one sample, K is lowered when R has just reached a value with bit 6 set
in R + 64 - K, and the sleep command follows two cycles later. The counters at burst start must
equal the reference, and ``tests/units/sequencer_gap.py`` checks the off count and the resume words
against ``model/calibration.py`` at the new K. It also requires at least one resume whose advance M
changes when R is 64 lower, and six of the 32 do.

``make unit-gap`` runs the bench in Verilator as part of ``make unit-tests`` (12,787 checks, about
six seconds with the build). ``make unit-gap-fault``, part of ``make unit-tests-fault``, applies
mutant 91 to a copy of the RTL and expects the bench to fail. On commit 4a1a70d it failed 1,568
checks: the 1,530 cases with bit 6 set, the counters of all 32 resumes and the resume words of the
six sensitive ones, each of which lost one sample of M (840 to 480 after an off count of 13 gave M
= 3,673 against the model's 3,674).

A write of a lower rate at or below R follows the specification. The rule of Gap cycles holds in
every cycle, and when Q is 0 at the write, Q + R / K equals the counted cycles times 64 / K at the
new K exactly, as the first part checks. When Q had already counted a sample at the old K, that
sample keeps its old length, and the pair falls short of the counted cycles times 64 / K by
Q (old K - new K) / new K, up to 0.75 samples in the sweep (840 to 480). The specification does not
say what the pair stands for across a change of K. Such a shortfall reaches a resume only when the
sample stream pauses for more than one sample period just before the write and no sample is
accepted between the write and the sleep command, and it is listed here rather than tested further.

Reset handshake bench
---------------------

``sce_regs_reset_tb`` in ``tests/extra/`` instantiates the block's top once, with the register host,
adc source, FFT model and monitors of the bench, and tests the status and transfer handshakes of
``sce_regs`` across a reset of one domain alone (*Baradero-SCE interface*, Reset of one domain
alone). Each of its five tests runs at 90 MHz, with CORE_RATE = 630 written after power-up, and at
75 MHz with CORE_RATE at 525, so the bench has ten runs. CONTROL run is 0 except where the table says.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Stimulus
     - Check
   * - ``held_word``
     - sleep clock at 32.768 kHz, so no calibration window ends; ten core resets of 2 to 61 core
       cycles, each with twelve CALIBRATION reads back to back from the release
     - every read gives 9,142,857
   * - ``held_sleep``
     - sleep clock at 1 MHz; three off counts of 60 sleep cycles with WAKE_LEAD 4, and a core reset
       of 10 to 28 core cycles after 6, 19 and 33 of them; STATUS and CALIBRATION read in turn until
       one sleep cycle before the count ends
     - STATUS[5] = 1 and CALIBRATION = 9,142,857 on every read, off count 56, awake after it
   * - ``handshake_sleep``
     - adc pattern samples, sleep clock at 1 MHz; three rounds of zero to two CONTEXT_TIMING writes,
       SLEEP_LENGTH S1 (37, 44, 31), WAKE_LEAD 3 and SLEEP_COMMAND; six sleep cycles after
       ``tuner_pwr_req`` falls, ``rst_reg_n`` low for 1, 55 and 100 ns with SLEEP_LENGTH S2 (67,
       72, 60) presented from inside the reset, then WAKE_LEAD W2 (6, 4, 5); a sleep command after
       the wake-up
     - the write acknowledged after the third ``clk_reg`` edge of the release, off counts of S1 - 3
       and then S2 - W2 sleep cycles to the rise of ``tuner_pwr_req``
   * - ``handshake_threshold``
     - as ``handshake_sleep`` with CONTROL run = 1 before each sleep, and THRESHOLD as the first
       write from inside a reset of 3, 43 and 83 ns
     - STATUS shows idle after the wake-up, from the stop carried ahead of THRESHOLD
   * - ``handshake_rate``
     - core clock running; CORE_RATE written, ``rst_reg_n`` low from 29 to 35 ns after the write's
       last edge, once the core has taken the transfer, to just after the next ``clk_reg`` edge, so
       inside the 24 cycles of the derivation; SLEEP_LENGTH presented from inside the reset, then
       WAKE_LEAD and a sleep command, in three rounds
     - off count of SLEEP_LENGTH - WAKE_LEAD

The rounds with zero, one and two CONTEXT_TIMING writes leave the core side's acknowledge at both
values when the reg domain resets. A reset pulse spans a ``clk_reg`` edge, since the register host
sees a reset only at an edge.

``make extra-regs-reset`` builds the bench on the RTL and runs the ten runs three at a time, in
about 25 s with the build and under half a second a run. A run passes when it exits with 0 and
closes with ``BENCH PASS``. ``make extra-regs-reset-fault`` builds it twice, on copies of the
RTL in the build folder with ``tests/extra/regs_reset_fault_held.patch`` (the held status word reset
to zeros) and with ``tests/extra/regs_reset_fault_handshake.patch`` (the reg side launching before
its synchronizer holds the core side's acknowledge, and the CORE_RATE acknowledge set from the
synchronized toggle when the derivation ends). Every run of the patched mechanism must fail,
``held_word`` on a CALIBRATION read of 0, ``held_sleep`` on a STATUS read of 0, and the three
handshake tests on an off count of S1 - W2 or on a lock state other than idle. With only the reg
side's wait taken out, five of the six handshake runs fail, all but ``handshake_rate`` at 75 MHz.
With only the CORE_RATE acknowledge put back, ``handshake_rate`` at 90 MHz fails.

Core reset inside a symbol
--------------------------

``sce_carrier_reset_tb`` in ``tests/extra/`` drives the block's top with carriers alone (no samples,
CONTROL run = 0) from the FFT model of the bench, and reads the demapper port with its monitor
(*Baradero-SCE interface*, Reset of one domain alone). Each run sends three whole symbols of the
``carriers_2k`` or ``carriers_4k`` case after power-up, which are the reference, then a fourth that
``rst_core_n`` cuts at a carrier between 50 and Kmax - 150 for 1 to 40 core cycles while the FFT
model goes on sending, and then the first three symbols of the case again. Symbols follow each
other at the carrier pace with a gap of 1,500 core cycles, which leaves room for the reload and the
invalidate pass after the reset. A run fails on any demapper word between the release and the next
``fft_car_first``, and on any word of the last three symbols that differs from the reference's, or
leaves the port at another delay from its carrier.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Runs
     - Cut carrier and reset length
   * - 2K at 75 MHz
     - 50 for 1 cycle, 1195 for 40
   * - 4K at 75 MHz
     - 1704 for 7, 3258 for 22
   * - 2K at 90 MHz (CORE_RATE = 630)
     - 700 for 2, 1554 for 15
   * - 4K at 90 MHz (CORE_RATE = 630)
     - 50 for 1, 2401 for 40

The releases fall at every phase of the four-cycle carrier slot. ``make extra-carrier-reset`` builds
the bench and runs the eight runs, each in 0.7 to 1.6 s. ``make extra-carrier-reset-fault`` builds it
on a copy of the RTL with ``tests/extra/carrier_reset_fault.patch``, which numbers carriers from the
first one after the release again, and passes only when every run fails first on the rest of the cut
symbol. The ports reach only the block's two-tap interpolator (``INTERP_TAPS`` = 2), which the runs
cover; a copy built with six taps gave the same results outside the repository.

Sleep-clock calibration bench
-----------------------------

The advance over a long off time rests on ``cal_samples``, which a restart run cannot measure at the
true clock ratio: one calibration window is 1,024 sleep cycles (2.3 million core cycles) and the
longest off count is 262,144 sleep cycles. The bench ``sce_sequencer_calibration_tb`` in ``tb/unit/``
therefore runs the sequencer with only the top's clock control, root gate and elastic buffer around
it, at 75 MHz core, 36.571 MHz adc (a sample on every fourth edge) and 32.768 kHz sleep. It is not a
restart run, so the 50,000-cycle bound of the restart target does not apply to it. One run takes about
33 million core cycles.

The root gate stops the core clock from the end of the sleep entry. The bench then also halts the
free-running clock and restarts it at a random phase when ``tuner_pwr_req`` rises, which changes only
its phase, so an off time costs sleep edges alone. The adc clock stops with the tuner and starts again
40 us after the request, at a random phase. Every edge is placed at an absolute time, so that rounding
to the 1 ps time step never accumulates over seconds. The adc words carry the sample index, which
traces every sample read to the time of its adc edge.

A run calibrates over four windows and then sleeps once at each off count below, with the mode and
guard of that row, two more windows before every later sleep and a wake lead of four sleep cycles.
The off counts are the longest of the accuracy table in *Sleep and resume* (256 G sleep cycles), after
a short one.

=============  ======  ============
Off count      G       Mode
=============  ======  ============
2,048          64      2K, G = N/32
16,384         64      2K, G = N/32
32,768         128     2K, G = N/16
65,536         256     2K, G = N/8
131,072        512     2K, G = N/4
262,144        1024    4K, G = N/4
=============  ======  ============

Each run has its own sleep crystal. Its offset is the 20 ppm of finding DR6. The specification gives
no figure for the sleep clock's jitter, so each edge is moved by a uniform, independent amount within
plus or minus the figure in the table, which does not accumulate. The crystal's wander during the off
time and Farrow skips or extra outputs (``sco`` = 0) are not modelled.

========  ======  ==========  ====
Run       ppm     Jitter      Seed
========  ======  ==========  ====
slow      -20     5 ns        1
fast      +20     5 ns        2
nominal   0       0           3
rough     +20     13.333 ns   4
========  ======  ==========  ====

``python3 -m model.calibration`` reads the bench's log and checks:

* every window value and ``cal_samples`` bit for bit against the model of the window arithmetic and
  the average, from the window's count and phases as the sequencer held them;
* every window value against 32 times the samples elapsed between its two sleep edges, within the
  bound of *Sleep and resume* (4 core cycles and the phase rounding, 16.1 units of 1/32 sample);
* the resume words bit for bit against the model of the multiplier and divider, from D, C and (Q, R);
* D = S sleep edges from E0 to E1, ``tuner_pwr_req`` rising W edges before E1, and the first core
  edge three or four ``clk_core`` cycles after E1;
* the advance M against the samples elapsed from the last sample before the sleep to burst start,
  less one, from the times of their adc edges. The error must stay below G/8, the figure that
  *Sleep and resume* states, which leaves the rest of the resume search of plus or minus G/2.

``make calibration`` runs the four in both the two-state and the four-state simulator (about 4
minutes with ``make -j2``) and then the check, which also fails on a log that is missing or ends
early. ``make calibration-fault`` shows the check failing twice. A crystal that moves from +20 to
-20 ppm during a 2,048-cycle off time gives an error of about 23 samples against G/8 = 8, and an off
count read one higher by the model gives resume words that differ from the sequencer's.

The worst advance error of either simulator, in samples, from ``make calibration`` at commit
04516fc:

==========  =====  ======  ======  ========  ======
Off count   G/8    slow    fast    nominal   rough
==========  =====  ======  ======  ========  ======
2,048       8      0.56    0.76    0.15      0.57
16,384      8      0.04    0.88    0.66      0.58
32,768      16     0.76    0.71    1.64      0.45
65,536      32     2.78    0.73    1.78      0.54
131,072     64     4.29    1.78    3.55      2.16
262,144     128    0.85    2.84    14.35     13.52
==========  =====  ======  ======  ========  ======

Every window was within 5.0 units of 1/32 sample (rough), against the bound of 16.1. The two
simulators give the same sequencer words in three runs. In the nominal run, whose sleep edges carry
no jitter, a sleep edge can fall on the same 1 ps step as a core edge, and the simulators order the
two differently. Their words then differ in the first three sleeps, by up to 1.0 sample of error,
and agree from the fourth on. Either order is a legal outcome of the synchronizer.

The bench instantiates the sequencer and the elastic buffer by their ports and leaves the inputs that
CORE_RATE drives (``core_rate``, ``rate_weight``, ``rate_phase`` and ``gap_limit``) open, so each
simulator takes their defaults, the values at 525. On the RTL with the field (commit 319b9fb),
``make calibration`` passed with 168 checks, and the SLEEP and WINDOW lines of all eight logs equal
those of a run on the RTL before the field, so the table above stands for it. To show that the
defaults are taken, a copy of the sequencer with the ``core_rate`` default set to 630 ran the
nominal crystal over the first two off counts (``+cases=2``) in both simulators. The check then
failed the advance in both, by 186 samples against G/8 = 8, while the resume words still matched
the model.

Benches at 90 MHz
-----------------

The benches of release 1.3.1 in ``tb/`` and the cases in ``tests/cases/`` are locked and keep
running at 75 MHz. The 90 MHz speed grade is tested by copies in ``tests/speed/`` that
``scripts/gen_speed_bench.py`` writes from the locked files. Each edit must match its locked text
exactly once, so a change there stops the generator, and ``python3 scripts/gen_speed_bench.py
--check`` fails when a committed copy differs from what it writes. The copies take the cases and
the unit benches' monitors of the locked bench unchanged.

.. list-table::
   :header-rows: 1

   * - Copy
     - Locked source
     - Changes
   * - ``baradero_sce_tb_90``
     - ``baradero_sce_tb``
     - core clock 11.111 ns, 630/64 core cycles per sample, CORE_RATE written to 630 and read back
       after every power-on, expected at 525 and written again after a ``clk_reg`` reset alone and
       after the two resets of the lost-lock check, calibration phase coefficient 3,329 in place of
       3,995, restart runs at 90 MHz
   * - ``sce_tb_restart_90.svh``
     - ``sce_tb_restart.svh``
     - positions from the sweeps below, three runs added, the wait for a whole symbol extended to
       150,000 cycles, ``rate=`` in each run's result line
   * - ``sce_sequencer_calibration_90_tb``
     - ``sce_sequencer_calibration_tb``
     - core period 100/9 ns, the sequencer's and buffer's rate inputs driven with what the register
       block derives from 630 (weight 53, phase coefficient 3,329, gap limit 162), ``core_rate=`` in
       the header that the model's check reads

Every run of the 90 MHz bench passes ``+period_ns=11.111``. ``+core_rate=525`` leaves the field at
its reset value, and the bench then expects 525 on its read-back.

Bench runs
~~~~~~~~~~

``make bench-90`` builds the two-state model and runs the twelve runs of the locked bench, three at a
time, and fails when a run fails whose miss is not listed in ``signoff/pending``. A run passes when
the simulation exits with 0 and its log ends with ``BENCH PASS`` and holds no ``ERROR`` line. On
commit e830e37's sources the runs took 38 s (the build 2.6 minutes), with the figures of release 1.3.1
(``cycles_per_sample`` 4.000, ``sample_latency_cycles`` 10, ``cycles_per_carrier`` 4.000).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
   * - ``workload``, ``samples_2k``, ``carriers_2k``, ``carriers_4k``
     - pass
     - 5.2, 1.7, 2.1, 4.3
   * - ``acq_2k``
     - pass
     - 12.0
   * - ``acq_4k``
     - miss on commit e830e37, pass after the correlator's change
     - 9.9
   * - ``window_move``, ``resets``, ``sleep``
     - pass
     - 23.4, 2.8, 15.6
   * - ``restart``, ``resume_offset``, ``regs``
     - pass
     - 14.1, 7.4, 5.7

The times are wall times with three runs sharing the machine. On commit e830e37's sources
``acq_4k`` ended with a frequency word 280 above the true one, against the case's tolerance of 256.
The error followed the core period on the same signal: -59 at 13.333 ns, +66 at 12.5, +145 at 12.0,
+192 at 11.5, +280 at 11.111 and +328 at 10.8 ns (single runs of the model with ``+period_ns``), and
did not depend on the field. The window whose guard lies before an integer-offset step of the
rotator and whose copy after it measures the step as well, and the step follows a window by the
FFT's carrier pass, a count of core cycles, so its place in samples moves with the core clock. The
correlator now drops the fractional report of that one window (*Timing recovery*, Report timing;
design review R7.15), and the final word is -11,045 to -11,050 at every one of those periods against
the true -11,059. At 75 MHz release 1.3.1 passed by chance: the error came to 1.96 cycles there, close
to a whole turn.

In release run S20 (commit 56f462c) all twelve runs passed, ``acq_4k`` in 6.3 s and the twelve in
70.5 s of run time, three at a time.

``make bench-90-fault`` runs the twelve runs with the field left at 525, and passes only when
``sleep``, ``restart`` and ``regs`` fail. They fail with no lock after the 2K wake-up, a fall-back
to acquisition after the restart, and CALIBRATION 85,211 against the expected 85,207. The other
runs pass. ``resume_offset`` also passes, because its resume error
at G = N/4 stays inside the resume search, so it does not detect a field left at 525.

Calibration
~~~~~~~~~~~

``make calibration-90`` runs the four crystals of ``make calibration`` in both simulators at 90 MHz,
and ``python3 -m model.calibration`` checks the logs at the field of their header. On commit
3054fcb's sources all 168 items passed in 4.5 minutes (three jobs). Every window was within 4.6 units
of 1/32 sample, against the bound of 13.5 at 630. The worst advance error of either simulator, in
samples:

==========  =====  ======  ======  ========  ======
Off count   G/8    slow    fast    nominal   rough
==========  =====  ======  ======  ========  ======
2,048       8      0.56    0.76    0.15      0.57
16,384      8      0.96    0.88    0.66      0.58
32,768      16     0.76    0.29    0.36      0.55
65,536      32     2.78    1.27    0.22      0.54
131,072     64     4.29    1.78    0.45      2.16
262,144     128    7.85    2.84    1.65      21.52
==========  =====  ======  ======  ========  ======

In every run the two simulators start the first window two core cycles apart in the sample period,
and their gap counts of the first sleep differ by up to one sample. From the second sleep on they
give the same words.
``make calibration-90-fault`` runs the nominal crystal with the field at 525, and the model's check
must fail on the advance. The first sleep advanced 223 samples more than elapsed, against G/8 = 8.

Restart set
~~~~~~~~~~~

At 90 MHz the move of the resume peak to the next symbol comes one sample later than at 75 MHz.
``make restart-search-90`` sweeps burst start over 17 positions around that move for the worst run of
each guard and mode (119 runs, 2.4 minutes), and the generator takes the new edge and worst positions
into the set. The worst 2K locks of the sweeps were 4,221 samples at G = N/32 (41,581 core cycles),
4,333 at N/16, 4,565 at N/8 and 5,029 at N/4 (49,533 core cycles), the same samples as at 75 MHz.
Three points of the sweeps lost the resume on the RTL before the change of ``sleeping`` described below
(``g8_worst`` at 170, ``g4_worst`` at 355, ``k4_worst`` at 709). They stay in the set as the runs
``g8_snapshot``, ``g4_snapshot`` and ``k4_snapshot``.

``make restart-set-90`` runs the 31 runs in the two-state model, three at a time (44 s), and ``make
restart-four-state-90`` in the four-state simulator, one at a time (1.7 minutes). Both go on past
50,000 core cycles and report the lock in samples and the core cycles apart, and both fail when a
run fails and its miss is not listed. ``make restart-table-90`` writes the table below from their
logs. Both simulators gave the same figures.

.. include:: restart_runs_90.rst

No 2K run misses the cycle limit at 90 MHz. The closest is ``g4_worst`` at 49,533 core cycles,
where the specification's derivation (Throughput and restart budget, Restart budget at 90 MHz)
expects about 49,500. The 4K rows are listed as at 75 MHz, in ``restart_lock_4k`` and
``restart_cycles_4k``. Their locks in samples are those of 75 MHz except at the moved positions, and
their core cycles are 1.2 times larger, so ``k4_quarter`` (5,381 samples, 52,998 core cycles) now
misses the cycle limit too, a miss that the clock ratio causes.

Status snapshot at the wake-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit fb3317a, ``k32_longest`` and the three snapshot runs reported lock from the first
status read after the wake-up, without a resume, and then found that the port samples of the burst
matched no run of ADC samples. ``g4_snapshot`` passed at 11.0 and 11.05 ns and failed at 11.2 ns, and
the same four runs failed on release 1.3.1's RTL with the same bench timing.

The cause was in the sequencer and not in a constant that follows the core rate. ``sleeping`` fell in
the cycle in which the core part returned to the awake state, which is also the cycle of
``resume_valid``, while the lock detector leaves the locked state for the resume only at the next
edge. A status snapshot taken in that one cycle showed the core awake and locked. The bench took it
for the lock, stopped its polling a few samples after burst start, and then had too few port samples
to match, which gave the second error. A snapshot is taken about every 125 ns (three ``clk_reg``
cycles), and whether one falls in that cycle depends on the phase of the snapshot handshake against
the wake-up. The core period moves that phase, and so does the write of the core rate field, which
shifts every later event. Release 1.3.1 has the same one-cycle window.

A copy of the 90 MHz bench with a display on every snapshot and on ``resume_valid`` (built in the build
folder, not kept) showed the cause on ``g4_snapshot``:

=========  ==================  ======================  ============  ==========  ===================
Core (ns)  ``resume_valid``    First awake snapshot    ``sleeping``  Lock state  Run
=========  ==================  ======================  ============  ==========  ===================
11.0       1,998.960 us        1,999.026 us            0             resume      pass, 4,997 samples
11.2       1,998.972 us        1,998.983 us            0             locked      no resume
=========  ==================  ======================  ============  ==========  ===================

At 11.2 ns the snapshot was taken in the cycle of ``resume_valid`` and loaded on the reg side at
1,999.077 us. In the 31 runs of the set at 11.111 ns a snapshot fell in the cycle of
``resume_valid`` five times, in the four failing runs and in ``g8_longest``, which passed because no
status read of the bench returned that snapshot. The reads were not traced further.

``sleeping`` now falls one cycle after the core part returns to the awake state, in the same edge as
the lock detector's answer (*Sleep and resume*, Resume arithmetic). It feeds only the snapshot. On the
changed RTL the snapshot of those five runs shows ``sleeping`` = 1 and the four runs resume. The 27
other runs of ``make restart-set-90`` gave the same lock and core cycles as before, and both
simulators gave the same figures. ``make restart-search-90`` passed all 119 runs, against 116 before,
with the same worst position and lock for each sweep. At 75 MHz ``make restart-set`` gave every
figure of its 28 runs as in the table of the restart set, and the bench of release 1.3.1 passed
(``signoff run --only bench``, 18 of 18 items).

============  ==========  =========================  ==================
Run           Before      After (samples, cycles)    Result
============  ==========  =========================  ==================
g8_snapshot   no resume   2,261, 22,283              pass
g4_snapshot   no resume   4,997, 49,215              pass
k32_longest   no resume   8,085, 79,672              4K misses, listed
k4_snapshot   no resume   9,989, 98,356              4K misses, listed
============  ==========  =========================  ==================

The restart set shows the fault only at the phases that these runs happen to take, so a change of the
bench's timing can leave it without a run that meets the window. No bench checks the snapshot's
coherence at every wake-up.

Four-state runs
~~~~~~~~~~~~~~~

``make bench-90-four-state`` runs the twelve runs on the RTL in the four-state simulator, two at a
time, and judges them as the two-state runs are. Only here can the bench's check of every output for
X and Z after reset fail. On commit 56e12ed all twelve passed in 25 s (46.4 s of run time, 8.3 s the
longest, ``window_move``). ``make bench-90-four-state-fault`` forces ``tuner_pwr_req`` to X for three
core cycles in the ``restart`` run (``+restart_fault=unknown``), which must then fail on an unknown
output. It failed at 125.333 us with ``tuner x``. In release run S26 (commit a2a816c, on the slot's
side) all twelve passed again (61 s for the target with its fault run), and the fault run failed
at the same time with the same output.

Gate-level runs
~~~~~~~~~~~~~~~

``make bench-90-gates`` runs the twelve runs on a gate netlist, ``GATE_NETLIST``, by default the
hand-off netlist of the build (``$(HANDOFF)/$(DESIGN).v``), four at a time. The netlist runs with the
kit's cell models and the memory model in two states from a random start (seed 1), and the bench
stays in four states. The bench holds ``test_mode`` and ``scan_en`` low. A missing netlist fails the
target.

The cells' flops switch 1 ps after their clock edge. In zero delay a flop's new value and the bench's
sampling of it at the same edge fall in one time step, and their order is left to the simulator.
A delay of 1 ns is too long for the bench, whose crossing checks time events from the clock edges
exactly. With it two runs failed on S20's netlist. In ``workload`` six samples whose adc edge lay
less than 1 ns before a core edge took 11 cycles against 10 for the others. In ``restart`` the off
count started 91.554 us after the held sleep edge against three sleep cycles. Neither is a fault of
the netlist.

On the hand-off netlist of release run S20 (commit 56e12ed), all twelve runs passed in 113 s, with
401 s of run time on four jobs, so the whole set fits the release run. From release 1.5 the release
run runs it on the slot's hand-off netlist: in S26 (commit a2a816c) all twelve passed with 582 s of
run time on four jobs (184 s for the target with its fault run, beside the strip's sign-off), the
longest ``restart`` at 106 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
   * - ``workload``, ``samples_2k``, ``carriers_2k``, ``carriers_4k``
     - 29.8, 20.9, 17.6, 20.8
   * - ``acq_2k``, ``acq_4k``, ``window_move``
     - 42.2, 35.5, 60.3
   * - ``resets``, ``sleep``, ``restart``
     - 21.8, 44.0, 55.4
   * - ``resume_offset``, ``regs``
     - 27.1, 25.9

``make bench-90-gates-fault`` makes the output buffer of ``fft_smp_i[0]`` an inverter in a copy of
the netlist (``scripts/break_netlist.py``) and runs ``samples_2k``, which must fail on a sample. On
S20's netlist it failed with "fft-port sample 0 is 001000, expected 000000", and on S26's slot
netlist with the same error at 649.433 us.

Two probes on S20's netlist were not kept as targets:

* In four states from an unknown start, every run tried failed only on ``scan_out``, whose low four
  bits stayed unknown (116,195 errors in ``samples_2k``). The last flops of chains 0 to 3 have an
  asynchronous reset in the chain report, and the source of the unknown, a real one or pessimism of
  the cell models, was not traced. With ``scan_out`` tied to 0 in a wrapper, as the RTL ties it, all
  twelve runs passed in four states (128 s of run time). The interface does not say what
  ``scan_out`` carries while ``test_mode`` is low.
* In the two-state model (Verilator) built from the same netlist and bench, every run tried
  (``workload``, ``samples_2k``, ``carriers_2k``, ``carriers_4k``) failed the register host's
  handshake checks ("reg_ack without a request taken in the cycle before"), also with a 1 ns flop
  delay, which that build seemed to ignore. The runs took 131 to 301 s each. The cause was not
  traced. The likeliest one is the order of the flops behind the ``clk_reg`` tree against the bench's
  sampling at the port edge. The sign-off's own gate-level check, the locked bench on its own copy
  of the netlist, passed in S21.

Restart faults
~~~~~~~~~~~~~~

``make restart-faults-90`` runs the faults of ``make restart-faults`` on ``g32_worst`` of the 90 MHz
set: a sample dropped from the FFT port's view and one repeated, in the two-state model, and an
unknown ``tuner_pwr_req`` in four states. Each run must fail with its error and show ``rate=630`` in
its result line. In S26 they failed again as expected, with the same samples and time. On commit
56e12ed the three failed as expected in 130 s with the model's build:
the dropped and repeated samples at port samples 8,755 and 8,756, and the unknown output at 125.333
us. The same logs with the rate changed to 525 fail the judgement.

Merged coverage
---------------

The sign-off measures coverage with the locked bench alone, which never writes CORE_RATE, and gave
98.19% of lines and 91.12% of branches in run S20 by its own count. ``make coverage-merged``
measures the locked bench again with the line and branch points of the two-state model (Verilator)
and then adds the twelve runs of the 90 MHz bench and the five unit benches of ``make unit-tests``.
Points are merged by their place in the RTL source over every instance and run. A line point is a
statement block, such as a case item or the body of an if arm, and a branch point is one arm of an
if or of a conditional operator. The sign-off counts its own points (954 of 1,047 branches in S21)
and leaves out 301 in constant functions and switched-off code, so the figures below differ from its
own and compare the benches under one count. Every run must pass, and a point file that is missing, empty, cut short or
without a point in ``rtl/`` fails the merge. ``make coverage-merged-fault`` shows the last two.

Release run S28 (commit bc4ff44, release 1.6) gave the table below in 366 s beside the strip's
sign-off. The mends of release 1.6 add points, so the counts differ from release 1.5's (697 and 706
of 794 branch points in S26). The further benches of the top are not merged here; the sign-off runs
them as extra benches in its own coverage check.

==========================  ======================  ======================
Benches                     Line points             Branch points
==========================  ======================  ======================
locked bench                468 of 765 (61.18%)     702 of 800 (87.75%)
and the 90 MHz bench        472 of 765 (61.70%)     711 of 800 (88.88%)
and the unit benches        472 of 765 (61.70%)     711 of 800 (88.88%)
==========================  ======================  ======================

The 90 MHz bench covers 13 points that the locked bench misses. Twelve lie in the CORE_RATE logic of
``sce_regs`` (the field's read and write, its pending transfer and the derivation's start, busy and
remainder steps), and one in the sequencer's drain wait. The unit benches cover 12 of the 13 and no
other (13 and 12 points in S28 as in S26, sorted by place in S26). In S26, of the 381 points that stayed uncovered (382 in S28, not sorted
again), 258 were entries of the time filter's sine table that
no run reads. Of the other 123, 65 were else arms, most of them of registers loaded under a valid in
the datapath units, and 27 were case items, among them entries of the correlator's angle table and of
the pilot tables. The report in ``build/coverage/report.txt`` lists every point. The restart sets
at 75 and 90 MHz, the calibration benches, the four-state and gate-level runs, the fault runs and the
benches of the project's own checks are not merged.

Continuous integration
----------------------

``make ci`` runs the model's tests, the check of the RTL sine tables against their formula, the
mutant proofs, the unit benches with their fault runs, ``signoff
run --only lock,design,bench,mutants,coverage``, the 90 MHz bench with its fault run, the further
benches of the top (abandoned windows, reset handshakes, core reset inside a symbol) with their fault
runs in two and in four states, the flow through
placement (whose mode checks stop it
on an unconstrained endpoint or a constraint that matches nothing, and whose placement stops on an
illegal macro or an unconnected supply), the equivalence of the placed netlist, ``signoff run
--early`` on the placed DEF, and the floorplan check together with its negative test. In a fresh
clone with an empty home folder it took about 20 minutes.
