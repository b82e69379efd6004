Baradero-SCE specification
==========================

Baradero-SCE is the time-sliced OFDM synchronizer and channel estimator of a DVB-H handheld receiver.
It takes 12-bit I/Q samples from the ADC, corrects the sample-clock and carrier offsets, finds the
symbol timing, and sends the corrected samples to the FFT engine with a marker at the start of each
FFT window. It takes the FFT's carriers back, finds the integer carrier offset and the Doppler spread
from the continual pilots, estimates the channel from the scattered pilots, and sends each carrier to
the demapper as y·H* with abs(H)^2. Between bursts the tuner and the ADC power down and the block stops
its own core clock. At wake-up it resumes from the timing, offsets and channel state that it kept,
advanced by the off time counted on the sleep clock.

The block is one flat level, ``baradero_sce``, in sky130 with the sky130_fd_sc_hd cells and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, at a 90 MHz core clock from release 1.4 (75 MHz up to
release 1.3.1). It lies in a strip between the FFT
engine (north) and the demapper (south).

The port and register behaviour is specified in *Baradero-SCE interface*. The units are defined bit
for bit in *Sample path*, *Timing*, *Carrier path front end*, *Carrier path back end* and *Sleep and
resume*. The reference model in ``model/`` follows those documents.

Operation
---------

In 2K and 4K modes the block takes at most one sample and one carrier every four core cycles. At the
nominal ADC rate of 64/7 MHz a sample arrives every 525/64 = 8.203 core cycles, so the sample path
runs at about half its capacity. A burst from the ADC of up to 24 samples on consecutive adc edges is
absorbed by the 16-entry elastic buffer, since the buffer drains one sample in four core cycles
(2.05 adc cycles) while it fills one in each adc cycle: 24 samples leave at most 24 - 24 / 2.05 = 12.3
entries occupied.

The FFT returns the active carriers of each symbol in order, k = 0 to 1704 in 2K and 0 to 3408 in 4K,
one every four core cycles at most, flagged first and last. A 4K symbol of 3,409 carriers then takes
13,636 core cycles, against at least 4,224 x 8.203 = 34,650 core cycles for the shortest 4K symbol,
so the carrier path is idle more than half the time and needs no symbol buffer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Setup / hold uncertainty
     - Contents
   * - ``clk_core``
     - 11.111 ns (90 MHz; 13.333 ns up to release 1.3.1)
     - 0.400 / 0.050 ns
     - every datapath unit behind the root gate; the gate control ahead of it
   * - ``clk_adc``
     - 27.34375 ns (4 x 64/7 MHz)
     - 0.821 / 0.050 ns
     - write side of the elastic buffer
   * - ``clk_sleep``
     - 30517.578 ns (32.768 kHz)
     - 915.6 / 0.050 ns
     - sleep timer and sequencer
   * - ``clk_reg``
     - 41.666 ns (24 MHz)
     - 1.250 / 0.050 ns
     - register file and register port

The four clocks are asynchronous to each other. Every crossing goes through a two-flop synchronizer,
a Gray-coded pointer, or a word held stable under a synchronized handshake. In the ``shift`` mode
every clock port runs at 40 ns with 1.2 ns of setup uncertainty, ``test_mode`` and ``scan_en`` are 1,
the root gate is forced on and the reset synchronizers are bypassed.

Each domain has its own reset synchronizer (two flops, asynchronous assertion, synchronous release).
The core datapath's synchronizer is clocked from the gated clock as an ordinary sink of the tree, so
its release starts at the same clock latency as its loads and the buffered reset tree has a full cycle
less the setup of its loads to reach every core flop. The free-running gate control has a
synchronizer of its own. The adc domain is held in reset while the tuner is off and released through
its synchronizer after the adc clock runs, so its first edge never meets a release in the removal
window. What a reset of each domain alone does is stated in *Baradero-SCE interface*.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``sce_adc_fifo``
     - adc and core
     - elastic buffer of 16 x 24 bits with Gray-coded pointers
   * - ``sce_farrow``
     - core
     - cubic Farrow interpolator and timing NCO for the sample-clock offset
   * - ``sce_rotator``
     - core
     - carrier NCO, quarter-wave sine table, complex multiplier, FFT port register
   * - ``sce_gi_corr``
     - core
     - guard-interval correlator over the delay line, block sums, peak search, fractional offset by CORDIC
   * - ``sce_lock``
     - core
     - dual-threshold lock detector, symbol counter, FFT window marker
   * - ``sce_cpilot``
     - core
     - carrier input register, continual pilots: integer offset search and Doppler class
   * - ``sce_time_filter``
     - core
     - scattered-pilot extraction and Doppler-set time filter over the six state memories
   * - ``sce_freq_interp``
     - core
     - ``INTERP_TAPS``-tap polyphase frequency interpolator
   * - ``sce_equalizer``
     - core
     - y·H* and abs(H)^2, rounded to the demapper format
   * - ``sce_sequencer``
     - sleep and core
     - sleep timer, tuner request, wake-up, sleep-clock calibration, resume arithmetic
   * - ``sce_clock_ctrl``
     - core, free-running
     - root gate enable, synchronized from the sequencer
   * - ``sce_regs``
     - reg and core
     - register file, core configuration copies, status capture, the bit that records whether the FFT
       engine may hold windows of the block

Memories, clock gates and synchronizers are used only through the wrappers ``sce_sram_512x32``,
``sce_clock_gate``, ``sce_sync`` and ``sce_reset_sync``.

The frequency interpolator's tap count ``INTERP_TAPS`` is the block's sizing parameter: 4 was
planned and 2 to 6 are accepted. The first synthesis at 4 taps gave 47,290 cells with the eight
SRAMs, against an estimate of about 38,000 (run P1 in ``runs/``). No accepted tap count reaches the
estimate, so ``INTERP_TAPS`` is 2, the count that comes nearest (47,350 cells in the sign-off's count).

The lock detector follows the dual-threshold scheme of *Design exploration and verification
platform, based on high-level modeling and FPGA prototyping, for fast and flexible digital
communication in physics experiments* (section 3.1), with a lock count of four agreeing peaks and a
loss count of three misses, and one agreeing peak after a resume. A loss of lock by the miss count
sets the sticky bit STATUS[7], which the host clears by writing it with 1, so a host that polls
STATUS a few times a second sees a loss that recovers between two reads (*Baradero-SCE interface*,
Lost-lock flag).

The sample path brings an elastic-buffer read to the FFT port in a fixed 10 core cycles, two inside
the specification's limit of 12. The FFT places its window at an offset from the marker
``fft_smp_start``, so the latency must be fixed. At the slow corner a 12 x 16 bit multiplier needs two
cycles, which sets the budget below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - buffer read and register
   * - 2
     - Farrow coefficients
   * - 3, 4
     - Farrow products, with the powers of mu computed ahead
   * - 5
     - Farrow sum
   * - 6
     - sine table
   * - 7, 8
     - complex multiply
   * - 9
     - rounding and saturation
   * - 10
     - FFT port register

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Unit
     - Use
     - Orientation
   * - ``u_corr_mem0``, ``u_corr_mem1``
     - ``sce_gi_corr``
     - delay line, 4,096 samples of 4-bit I/Q
     - north R0, south MX
   * - ``u_state_mem0`` to ``u_state_mem5``
     - ``sce_time_filter``
     - per-carrier state, three banks of two macros
     - north R0 (0 to 2), south MX (3 to 5)

The delay line holds one 4K symbol of 8-bit samples, 4,096 x 8 = 32,768 bits, which is exactly two
macros of 512 x 32 bits. The channel state needs 64 bits for each of 1,137 pilot-bearing carriers in
4K, 72,768 bits or 4.4 macros. Three banks of two macros (bank = pilot-carrier index mod 3, address =
index div 3) hold it in 379 words a bank, and let a bank's read, filter and write span the twelve
cycles between pilot-bearing carriers.

Only port 0 of each macro is used. Its read data leave the macro 0.4 to 0.6 ns after the falling
clock edge, so every read has half a cycle. Each macro's read data are registered by flops placed
against its pin edge, with no logic between. The macro's view limits address and mask slew to
0.04 ns, which no cell meets, so those pins carry a stated limit in the constraints and the flow uses a
run-time copy of the view without that limit. The macros have a typical timing view only, so their
timing carries a 10% derate and every figure resting on it is an estimate.

Throughput and restart budget
-----------------------------

The lock must come within two 2K symbols of burst start, which is 2(N + G) samples. After a resume
one agreeing peak locks. In the worst restart phase the first complete guard-interval correlation
ends 2N + 1.25G samples after burst start, and the search window adds up to G/2. At G = N/32 = 64 in
2K this leaves 2 x 2,112 - (4,096 + 80 + 32) = 16 samples, or 131 core cycles. The correlator's
history restarts when the resume arithmetic ends, up to eight samples after burst start, and the
check point and lock decision take the other eight, so the worst case meets the bound with no
margin (*Timing recovery*, Resume).

In 4K one agreeing peak needs at least N + G/4 samples and in the worst case 2N + 1.25G, which always
exceeds two 2K symbols (5,120 samples at G = N/4 in 2K terms). The 4K restart runs therefore report
their lock time against the bound, and a miss stays listed with this derivation.

Restart budget at 90 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

At a 90 MHz core clock a nominal sample takes 630/64 = 9.844 core cycles, against 525/64 = 8.203 at
75 MHz. The lock bound stays two 2K symbols, 2(N + G) samples, so in core cycles it grows by
630/525 = 1.2, while a restart run must still end within 50,000 core cycles of the count end.

.. list-table::
   :header-rows: 1

   * - Guard
     - Lock bound (samples)
     - Core cycles at 75 MHz
     - Core cycles at 90 MHz
   * - N/32
     - 4,224
     - 34,650
     - 41,580
   * - N/16
     - 4,352
     - 35,700
     - 42,840
   * - N/8
     - 4,608
     - 37,800
     - 45,360
   * - N/4
     - 5,120
     - 42,000
     - 50,400

At G = N/4 the cycle limit therefore binds first. 50,000 core cycles are 50,000 x 64/630 = 5,079
samples after the count end, and burst start follows the count end by about three samples (the
opening of the write side and the first sample through the buffer), so a lock later than about 5,076
samples after burst start meets the lock bound and misses the cycle limit. At 75 MHz the limit
stands for 6,095 samples, and the lock bound binds first at every guard. At G = N/8 and the shorter
guards the whole bound fits in 45,360 core cycles, so the lock bound still binds first at 90 MHz.
Release 1.3.1's worst 2K lock at G = N/4, 5,029 samples after burst start (41,277 core cycles at
75 MHz), comes to 5,029 x 630/64 = 49,504 core cycles after burst start at 90 MHz, so about 470
cycles remain for the time from the count end to burst start and the status read. A 2K miss of the
cycle limit that this ratio causes is listed with this derivation. The 4K runs, whose lock already
misses the bound, take 1.2 times their core cycles at 75 MHz.

Core clock rate
---------------

Figures that follow the core clock's rate are set by the register field CORE_RATE, the core cycles
per 64 nominal samples (7 x the core clock in MHz). Its reset value is 525 (75 MHz), at which the
block behaves exactly as release 1.3.1, and software writes 630 for a 90 MHz core clock. The field is
10 bits wide and the supported range is 480 to 840 (68.6 to 120 MHz).

The table lists every figure of the RTL that is counted in core cycles and depends on the rate. K is
the field's value.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 12 28

   * - Figure
     - Unit
     - 75 MHz
     - 90 MHz
     - Rule
   * - Gap counter modulus (*Sleep and resume*, Resume arithmetic)
     - ``sce_sequencer``
     - 525
     - 630
     - K
   * - Weight of the gap remainder R in the resume sum
     - ``sce_sequencer``
     - 64
     - 53
     - round(33,600 / K)
   * - Phase coefficient of a calibration window (2048/525 in 1/1024)
     - ``sce_sequencer``
     - 3,995
     - 3,329
     - round(2^21 / K)
   * - Gap limit of ``adc_gap``
     - ``sce_adc_fifo``
     - 136
     - 162
     - ceil(K / 4) + 4
   * - Boundary wait time-out, 131,072 cycles
     - ``sce_sequencer``
     - 1.75 ms
     - 1.46 ms
     - fixed
   * - Drain time-out, 524,288 cycles
     - ``sce_sequencer``
     - 7.0 ms
     - 5.8 ms
     - fixed
   * - Context confirmation time-out, 131,072 cycles
     - ``sce_sequencer``
     - 1.75 ms
     - 1.46 ms
     - fixed
   * - Irregular-stream phase of a calibration tick, 16 cycles
     - ``sce_sequencer``
     - 1.95 samples
     - 1.63 samples
     - fixed
   * - Wake lead for the adc start-up, 2 sleep cycles
     - ``sce_sequencer``
     - 61 us
     - 61 us
     - fixed
   * - Integer-offset step after a 4K window's end, one FFT carrier pass of 3,409 carriers at one
       every four core cycles
     - ``sce_gi_corr``
     - 1,662 samples
     - 1,385 samples
     - follows the FFT; the report of the window that spans it is dropped

The first four follow the field. The place of an integer-offset step in samples follows the core
clock through the FFT's carrier pass, which no field can set; the correlator drops the fractional
frequency report of the one window that spans the step, so that no report depends on it (*Timing
recovery*, Report timing). The gap limit is 16 nominal sample periods rounded up to a core
cycle, plus the four cycles that 136 left at 75 MHz for the jitter of the write pointer, so
``adc_gap`` keeps the architecture's meaning of more than 16 sample periods (16.5 at 90 MHz). The
remainder weight is round(33,600 / K) rather than round(2^15 / K), because 33,600 / 525 is exactly
64, the weight of release 1.3.1.

The time-outs stay as they are, since they bound a wait with a wide margin in either case. The
boundary wait must exceed the longest 4K symbol, 5,120 samples or 80 K cycles (50,400 at 90 MHz).
The drain is bounded by the FFT's latency, which the FFT engine counts in the same core cycles. The
confirmation must exceed the worst resume lock of 9,856 samples, 154 K cycles (97,020 at 90 MHz). The
irregular-stream phase must stay above the longest regular sample spacing, ceil(K / 64) + 1 cycles
(11 at 90 MHz). The wake lead is counted in sleep cycles, and the core clock restarts three or four
``clk_core`` cycles after the end of the count at either rate, so a lead of two sleep cycles still
lets the adc domain leave reset first. The nominal calibration value (279.0178571 samples per sleep
cycle) and the symbol lengths are counted in samples and do not depend on the core clock.

Range
~~~~~

The range starts at 480 because the resume arithmetic takes 60 core cycles, and the 2K budget at
G = N/32 leaves it eight sample periods (see *Throughput and restart budget* above), which is
8 K / 64 cycles. It ends at 840 below the 851 at which the confirmation time-out of 131,072 cycles
would no longer cover the worst resume lock of 154 K cycles. The other limits lie further out: the
irregular-stream phase holds to 896, the 10-bit gap remainder (R + 64 < 1,024) to 960 and the 8-bit
gap limit to 1,004, and the elastic buffer absorbs a 24-sample burst down to 342. Values outside the
range are stored and derived, but the bounds of this specification do not hold for them.

Derivation
~~~~~~~~~~

CORE_RATE is carried into the core like the other configuration copies, after WAKE_LEAD and before
CONTROL (*Baradero-SCE interface*, Configuration copies). The core loads the copy, which sets the
gap counter's modulus at once, and two restoring dividers form floor(2^22 / K) and floor(67,200 / K),
one quotient bit each in every core cycle. The weight, the phase coefficient and the gap limit are
loaded 24 core cycles after the cycle that takes the transfer. The core takes no other transfer
until then, so one that follows, such as CONTROL, finds the derived values in place. The resume
arithmetic reads them as registers and keeps its 60 cycles at burst start, since it forms R times
the weight in the first seven of its 24 multiply cycles.

After a core reset the copy and the derived values hold the values of 525. The reload carries
CORE_RATE only when the register holds another value, so a block left at 525 reloads in exactly the
time of release 1.3.1, and one at another value takes one more transfer, ahead of CONTROL.

The host writes CORE_RATE while the block is awake and stopped (STATUS[5] = 0 and CONTROL run = 0),
normally once after power-up and before CONTROL is written with run = 1. A write during a sleep entry
or an off time is carried when the core clock runs again and can meet the resume arithmetic of that
burst, whose advance is then not specified. A calibration window that ends after the write uses the
new phase coefficient for both its ends.

Resume error across the range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resume sum stands for the gap remainder R / K of a sample by R x w / 2^15, with w the weight.
Over R = 0 to K - 1 the worst error is 0.025 samples at 525 (as in release 1.3.1), 0.019 at 630 and
0.037 across the range (at 829), from ``model/calibration.py``. With release 1.3.1's 2^6 left in
place the error would grow with K to 0.23 samples at 630 and 0.64 at 840. The other terms of the
advance error do not depend on the rate, except the calibration window's end uncertainty of four
core cycles, which is 4 x 64 / K samples (0.49 at 75 MHz, 0.41 at 90 MHz), so the bounds of *Sleep
and resume*, Accuracy hold at every rate of the range.

Floorplan
---------

The outline is a rectangle of exactly 4:1, long sides north and south, with the macros flush with the
north and south core edges and facing each other across a middle band. Signals route on met1 to met4;
met5 carries only the supply straps on the chip grid's tracks. The core size, zone edges and pin
placement are derived in *Physical design*.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the project's history, after the first full
layout and sign-off runs. The outline that the 46% utilization gave at that point is frozen with it:
a die of 5004.80 x 1251.20 um (6,262,005.76 um2) with a core of 4984.56 x 1229.44 um. From here on an
RTL change needs a reason from a report, a review or a failing test, and coverage runs in continuous
integration.

Verification
------------

The self-checking top-level testbench ``baradero_sce_tb`` runs the cases listed in *Baradero-SCE
verification plan*. Its sustained workload prints the figures ``cycles_per_sample``,
``cycles_per_carrier`` (each at most 4.0) and ``sample_latency_cycles`` (at most 12).
