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
PASS``. Together the runs take about 34 s in Verilator.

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
       a signal at 0 dB SNR with raised thresholds must lose lock exactly at the third missed peak
     - DR5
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
       4K sleep longer than a symbol whose resume must lock without a search
     - DR7, DR8, R2.3
   * - ``restart``
     - bursts across off lengths and adc restart phases: no sample lost or repeated from burst start,
       lock within two 2K symbols, wake lead of two sleep cycles with an early ADC restart, a long off
       time with the channel state still used
     - DR4, DR5, DR15, R2.1, R2.4
   * - ``resume_offset``
     - a resume context 100 samples off locks within the bound, one 1,000 samples off falls back and
       acquires
     - DR6
   * - ``regs``
     - every register, a reg reset alone in 4K with lock held and a read in the first cycle after its
       release, two configuration writes while the core clock is stopped with the status registers
       held, and CALIBRATION against its exact value from the bench's clock periods
     - DR14, R2.6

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
     - proves that mutants 3, 103 and 111 of the sign-off draw change nothing that the design reads,
       and with ``--bad`` that each proof fails without its assumption

Continuous integration
----------------------

``make ci`` runs the model's tests, the check of the RTL sine tables against their formula, the
mutant proofs, ``signoff
run --only lock,design,bench,mutants,coverage``, the flow through placement (whose mode checks stop it
on an unconstrained endpoint or a constraint that matches nothing, and whose placement stops on an
illegal macro or an unconnected supply), the equivalence of the placed netlist, ``signoff run
--early`` on the placed DEF, and the floorplan check together with its negative test. In a fresh
clone with an empty home folder it took about 20 minutes.
