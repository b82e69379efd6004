Sleep and resume
================

Between bursts the tuner and the ADC power down and the block stops its own core clock. Timing,
offsets and the symbol count stay in core flops, and the channel state stays in the state memories.
At wake-up the core advances timing, carrier phase, scattered-pilot phase and estimate ages by the off
time, which the sleep clock counts.

Three units take part.

``sce_sequencer``
   Its sleep part runs on ``clk_sleep`` and holds the off count, ``tuner_pwr_req``, ``adc_enable`` and
   ``core_clk_request``. Its core part runs on the gated clock ``clk`` and holds the sleep entry, the
   context flags, the calibration of the sleep clock and the resume arithmetic.
``sce_clock_ctrl``
   Runs on the free-running ``clk_core``. It synchronizes ``core_clk_request`` and drives the root gate
   enable ``core_clk_enable`` from a register, so the latch of the gate sees a clean level.
``sce_regs``
   Carries SLEEP_LENGTH, WAKE_LEAD and each SLEEP_COMMAND write into the core (see *Baradero-SCE
   interface*).

The two parts of the sequencer talk through a four-phase handshake. The core raises ``sleep_request``
when it is ready to sleep. The sleep part answers with ``sleep_ack`` at the sleep edge that starts the
off count. The core drops ``sleep_request`` once it has seen ``sleep_ack``, and only then does the sleep
part stop the core clock. At the end of the count the sleep part starts the core clock and drops
``sleep_ack``. Every signal of the handshake crosses through a two-flop synchronizer. The core takes
the off length and the wake lead from its copies when it takes the command, and the sleep part
captures them at the first edge at which it sees the synchronized ``sleep_request``. The core reads
the off count after it has seen the synchronized ``sleep_ack`` fall. The handshake holds each word
stable while it is read.

Ports
-----

==================== === ==== ========== ====================================================
Port                 Dir Bits Domain     Function
==================== === ==== ========== ====================================================
``sleep_cmd_toggle`` in  1    core       flips once for each SLEEP_COMMAND write carried over
``sleep_len``        in  24   core       off length in sleep cycles (copy of SLEEP_LENGTH)
``wake_lead``        in  16   core       wake lead in sleep cycles (copy of WAKE_LEAD)
``cfg_loaded``       in  1    core       configuration copies loaded after a core reset
``core_rate``        in  10   core       core cycles per 64 nominal samples (copy of CORE_RATE)
``rate_weight``      in  7    core       weight of the gap remainder, derived from CORE_RATE
``rate_phase``       in  13   core       phase coefficient of a calibration window, derived
``locked``           in  1    core       lock detector in the locked state
``sym_boundary``     in  1    core       pulse, the last sample of an FFT window left the rotator
``smp_valid``        in  1    core       pulse, a sample was read from the elastic buffer
``adc_gap``          in  1    core       level, no sample read for the gap limit while accepting
``adc_reset_seen``   in  1    core       pulse, the adc side entered reset
``ctx_load``         in  1    core       pulse, a host context was loaded
``cfo_word``         in  24   core       carrier frequency word of the rotator
``symbols_sent``     in  16   core       FFT windows started (``fft_smp_start`` markers)
``symbols_received`` in  16   core       symbols returned by the FFT (``fft_car_last``)
``symbol_first``     in  1    core       pulse, ``sce_cpilot`` gave a symbol's first carrier (``cp_valid`` and ``cp_first``)
``fft_smp_valid``    in  1    core       FFT port valid
``dmp_valid``        in  1    core       demapper port valid
``tf_busy``          in  1    core       time filter busy
``fi_busy``          in  1    core       frequency interpolator busy
``fft_seen``         in  1    reg        the FFT engine may hold windows of the block (``sce_regs``)
``tuner_pwr_req``    out 1    sleep      tuner power request, 1 while awake
``adc_enable``       out 1    sleep      0 holds the adc domain in reset, 1 in ``test_mode``
``core_clk_request`` out 1    sleep      1 while the core clock must run
``accept``           out 1    core       1 while the core takes samples
``resume_valid``     out 1    core       pulse, the resume words are valid
``resume_symbols``   out 16   core       whole symbols in the advance
``resume_offset``    out 13   core       remaining samples of the advance, 0 to L - 1
``resume_phase``     out 24   core       carrier phase advance, 2^-24 of a cycle
``context_valid``    out 1    core       the kept context can be resumed
``context_drop``     out 1    core       pulse, the context was dropped
``state_invalidate`` out 1    core       pulse, mark every channel estimate invalid
``burst_start``      out 1    core       pulse in the cycle after the first sample of a burst
``smp_hold``         out 1    core       1 from a sleep that cut an FFT window to the next window start
``symbols_lost``     out 16   core       FFT windows started that never come back, abandoned or cut
``symbols_unmarked`` out 16   core       symbols that came back from windows started before the core reset
``cal_samples``      out 24   core       samples per sleep cycle, unsigned Q9.15
``sleeping``         out 1    core       1 from a sleep command taken until the burst resumes
``fft_busy``         out 1    core       level, a window open, outstanding or held by ``smp_hold``
==================== === ==== ========== ====================================================

``mode_4k``, ``guard`` and ``cfg_run`` are the core configuration copies. ``core_rate``, ``rate_weight``
and ``rate_phase`` come from the register block (*Baradero-SCE specification*, Core clock rate), and
each defaults to its value at 525 (525, 64 and 3,995) where it is left unconnected. All outputs are
registers except ``adc_enable``, which is the register ORed with ``test_mode``. In ``test_mode`` the adc
reset synchronizer passes its input straight through, and the OR keeps a shifting sleep chain from
resetting the adc domain.

Sleep entry
-----------

A sleep command is taken by the core part in the awake state, and a command that arrives in any other
state waits until the core is awake again. ``sleeping`` rises when the command is taken. The entry then
goes through the steps below.

1. Symbol boundary. When ``context_valid`` = 1 and ``cfg_run`` = 1 the core waits for
   ``sym_boundary``. While the lock detector places windows this takes at most one symbol, L samples
   or 42,000 core cycles at the longest 4K symbol. The wait ends at once on ``context_drop`` or when
   ``context_valid`` falls, as at a loss of lock. If no
   boundary comes within 131,072 core cycles the context is dropped and the entry goes on. When the
   context is not valid, or ``cfg_run`` = 0, this step is skipped.
2. Stop. ``accept`` falls in the cycle after the boundary (or after the command when the first step is
   skipped). The buffer issues no read from that cycle on. Samples already read still pass the sample
   path, and the last ``smp_valid`` is the last accepted sample.
3. Drain. The core waits until every complete FFT window has come back from the FFT and has left the
   demapper port, and then for 16 consecutive cycles in which ``tf_busy``, ``fi_busy``,
   ``fft_smp_valid`` and ``dmp_valid`` are all 0. A window is open from its ``fft_smp_start`` until
   the FFT port has carried its N samples, and it is then complete. The FFT engine abandons a window
   that is still open when the next window starts, and such a window never comes back. The sequencer
   counts each abandoned window in ``symbols_lost``. ``symbols_sent`` counts only the windows started
   since the core reset, while the FFT engine goes on returning those that it held at the reset. A
   symbol whose first carrier comes while no window counted in ``symbols_sent`` is outstanding is
   such a window, and the sequencer counts it in ``symbols_unmarked`` with that first carrier. Before
   that first carrier the sequencer does not know of such a window, so after a core reset, when the
   FFT engine may hold windows of the block (*Baradero-SCE interface*, Reset of one domain alone),
   the drain also waits until 8,192 core cycles, the FFT engine's latency bound (*Baradero-SCE interface*,
   Sample ports), have passed since the release and since the last FFT-port sample that could
   complete a window open at the reset: any sample before the next window start, up to the 4,096th
   after the release. By then the first carrier of every window from before the reset has come and
   is counted. A
   window that is open when the drain ends was cut by the stop, never reaches the FFT in full and is
   not waited for. The condition is (``symbols_sent`` + ``symbols_unmarked`` -
   ``symbols_received`` - ``symbols_lost``) mod 2^16 <= 1 when a window is open, and = 0 otherwise,
   together with the wait after a core reset.
   When the drain ends with a window open, that window is counted in ``symbols_lost`` and
   ``smp_hold`` rises. In the same case, from a core reset until the next window start or the 4,096th
   sample after the release, a window from before the reset may be open, and a drain that ends then
   cuts it too:
   ``smp_hold`` rises, and the window is not counted in ``symbols_lost``, since ``symbols_sent`` does
   not hold it. While ``smp_hold`` is 1 no sample reaches the FFT port
   except one that starts a window, and the next window start clears it. That start makes the FFT
   engine abandon the cut window, which is not counted again. The count
   stays exact for the next drain and for the time filter's move tag (*Carrier front end*,
   Window-move ramp).
   The step is bounded by the FFT's latency for one symbol and the 4-cycle carrier pace, and after a
   core reset by the 8,192 cycles above. If it has not
   ended after 524,288 core cycles (7.0 ms at 75 MHz) the context is dropped, and the core still
   waits for the 16 quiet cycles.
4. Request. ``sleep_request`` rises. The sleep part sees it two or three sleep edges later and
   captures ``sleep_len`` and ``wake_lead`` at that edge. It answers at the next edge, E0, which starts
   the off count.
5. Off. At E0 the sleep part drops ``tuner_pwr_req`` and ``adc_enable`` (unless the wake lead covers
   the whole off length) and raises ``sleep_ack``. The core sees ``sleep_ack`` two or three core
   cycles later, ends its count of the drain interval and drops ``sleep_request``. When the sleep part
   sees that, two or three sleep edges later, it drops ``core_clk_request``, and the core clock stops
   three or four ``clk_core`` cycles after that. The core clock therefore stops only after the core
   has seen the start of the count.

The ``adc_reset_seen`` pulse that the falling ``adc_enable`` causes is ignored from step 4 until burst
start. ``adc_gap`` cannot rise in steps 2 to 5 because ``accept`` is 0.

When the context has been dropped (after an adc reset, an ADC gap or a time-out) the entry skips only
the boundary wait. It still drains the complete windows and waits for the quiet cycles, so the clock
never stops with a valid high.

Off time and wake
-----------------

The sleep part counts sleep cycles from E0. Let n be the count, 0 at E0 and one more at each later
sleep edge, and let S = ``sleep_len`` and W = ``wake_lead`` as captured one edge before E0.

* ``tuner_pwr_req`` and ``adc_enable`` are 0 while S - n > W and 1 otherwise. They rise W sleep cycles
  before the end, at the edge where n = S - W. When W >= S they never fall.
* The count ends at the first edge at which n >= S and the synchronized ``sleep_request`` is 0. At that
  edge E1 the sleep part raises ``core_clk_request`` and ``tuner_pwr_req``, drops ``sleep_ack`` and
  keeps n as the off count D. D = S except when S is shorter than the handshake, and the advance always
  uses D.
* n stops at 2^24 - 1. A saturated count, or a count cut by a reset of the sleep domain, is marked
  invalid, and the context is then dropped at burst start.

The core clock runs again three or four ``clk_core`` cycles after E1. The core sees the synchronized
``sleep_ack`` fall two or three cycles later and raises ``accept`` in the next cycle. The elastic
buffer's write side starts writing once it sees ``accept``. The first sample read after that is
burst start. If no sample arrives within the gap limit (136 core cycles at 75 MHz), ``adc_gap`` drops
the context, so the wake lead must cover the start-up of the tuner and the ADC. A lead of two sleep
cycles or more lets the adc domain leave reset before the core clock starts.

Resume arithmetic
-----------------

The advance is the number of samples that the ADC delivered between the last accepted sample and
burst start and that the core never saw. It is made of the off count and the core cycles that ran
around it.

When the wake lead covers the off length the adc domain is not reset, so samples written before the
write side saw ``accept`` fall stay in the buffer and are read first after the wake. Burst start is the
first of them, and the advance, which is measured in time, counts them as well.

Gap cycles
   A counter pair (Q, R) is cleared in every cycle with ``smp_valid`` before burst start. In every
   counted cycle after that R = R + 64, and when the sum reaches K = ``core_rate`` or more,
   R = R + 64 - K and Q = Q + 1, so Q + R/K is the counted cycles times 64/K, the nominal sample
   period being K/64 core cycles (525/64 at 75 MHz). Every cycle is counted except those from the cycle after the
   synchronized ``sleep_ack`` is seen high to the cycle in which it is seen low. The cycle of the burst
   start's ``smp_valid`` is counted. Q has 17 bits and stops at 131,071, which drops the context.

Samples
   With D the off count and C = ``cal_samples``::

      T = D * C + Q * 2^15 + R * w + 2^14            (49 bits)
      P = T >> 15                                    (sample periods, 34 bits)
      M = P - 1, or 0 when P = 0                     (samples missed)

   w = ``rate_weight`` is 64 at 525, and R * w stands for R/K of a sample with an error below 0.026
   samples at 525 and below 0.04 across the range of CORE_RATE (*Baradero-SCE specification*, Core
   clock rate).

Resume words
   ``resume_symbols`` = M div L and ``resume_offset`` = M mod L, from a restoring divider that takes
   one bit of M in each cycle, most significant first. ``resume_phase`` = (``cfo_word`` * M) mod 2^24,
   with ``cfo_word`` as it was in the cycle of burst start, formed in the same cycles. When M div L
   exceeds 65,535 the context is dropped instead.

Timing
   D * C is formed by a shift-and-add multiplier in 24 cycles, R * w by a second one in the first seven
   of them, the sum in one more and the division in 34. ``resume_valid`` is high for one cycle, 60
   cycles after the cycle of the burst start's ``smp_valid``. The three words are valid in that cycle
   and keep their values until the arithmetic of the next burst.

The units apply the words to what they have counted since burst start. The rotator adds
``resume_phase`` to its phase, the lock detector moves its predicted window by ``resume_offset``, the
continual-pilot unit adds ``resume_symbols`` to the scattered-pilot phase modulo 4, and the time
filter adds it, saturated, to every age in its next pass.

``sleeping`` falls one cycle after the core part returns to the awake state. That is the cycle in
which the lock detector answers ``resume_valid`` (or a ``context_drop`` issued at burst start or
after the arithmetic) by leaving the locked state. A status snapshot therefore never shows the core
awake together with the lock state from before the sleep, which a host would read as a lock that the
resume peak has not yet confirmed.

Sleep-clock calibration
-----------------------

The samples per sleep cycle are measured while awake, so that a sleep crystal some ppm off its nominal
32.768 kHz does not move the predicted timing. The core counts FFT-port samples (``fft_smp_valid``),
which are the samples that the timing grid counts, over windows of 1,024 sleep cycles. Both window
ends are resolved to one core cycle by the phase of the sleep edge against the last sample.

Tick
   The sleep part flips a flop at every sleep edge. The core synchronizes it, and each change is a
   tick.
Phase
   A counter c is cleared by ``fft_smp_valid`` and otherwise counts core cycles, stopping at 31. Its
   value in a tick cycle is that tick's phase. A phase of 16 or more means that the stream was not
   regular at that tick, and such a tick neither starts nor ends a window.
Window
   A window starts at a tick with c < 16, with c_start = c, and runs for 1,024 ticks. Let N be the
   number of ``fft_smp_valid`` pulses from its first tick cycle up to the cycle before its last tick,
   and c_end = c at its last tick. Its value, in units of 1/32 sample, is::

      V = 32 * N + (((c_end - c_start) * p + 512) >>> 10)

   p/1024 stands for 2048/K, the 1/32 samples in a core cycle, with p = ``rate_phase`` (3,995 at 525 and
   3,329 at 630). V is also the samples per sleep cycle in Q9.15, because a window has 2^10 sleep
   cycles. The last tick of a window starts the next.
Average
   The first valid window after a core reset loads ``cal_samples`` = V. Each later valid window sets
   ``cal_samples`` = ``cal_samples`` + ((V - ``cal_samples`` + 2) >>> 2). ``cal_samples`` changes two
   cycles after the window's last tick.

A window is discarded, and the next one starts at the next tick, when any of these occur during it:
``accept`` = 0, ``adc_gap`` = 1, ``adc_reset_seen``, a reset of the sleep domain, the core part
leaving the awake state, c >= 16 at its last tick, N reaching 2^19 - 1, or V outside 0 to 2^24 - 1.
The reset value of ``cal_samples`` is 9,142,857 (279.0178571 samples per sleep cycle in Q9.15), the
nominal value, which serves until the first window ends. A testbench that runs the sleep clock
faster than nominal must let one window complete before the first sleep.

Accuracy
~~~~~~~~

Each window end has an uncertainty of 2 core cycles, one from the synchronizer of the tick and one from
the buffer's pointer synchronizer, so a window is within 4 cycles (0.49 samples) plus the rounding of
its phase term (1/64 sample). Per sleep cycle that is about 16 units of 2^-15 samples. Consecutive
windows share their ends, so the average is usually better, but the bound below takes a single window.
A Farrow skip or extra output next to a window end adds up to one sample to that window.

The bound assumes a regular stream: a pause of the ADC shorter than the gap limit inside a window lowers
that window by the samples it lacks.

Over an off count of D sleep cycles the calibration error is at most D * 16 / 2^15 = D / 2048 samples.
It stays below G/8 for off times up to 256 G sleep cycles.

========  =========  =======================  ==================
Guard G   G/8        Longest off count        Longest off time
========  =========  =======================  ==================
64        8          16,384 sleep cycles      0.50 s
128       16         32,768                   1.00 s
256       32         65,536                   2.00 s
512       64         131,072                  4.00 s
1024      128        262,144                  8.00 s
========  =========  =======================  ==================

The gap cycles add at most one sample, from the synchronizer offsets at the two ends of the off count,
which partly cancel, and M is rounded to the sample. The crystal's wander during the off time is not
measured and adds to these figures.

These bounds are checked at the true clock ratio by the calibration bench of *Baradero-SCE
verification plan*, which sleeps for every off count of the table with the sleep crystal 20 ppm off
and each edge moved by up to 13.333 ns. The worst window there was 5.0 units of 1/32 sample
against the bound of 16.1, and the worst advance error 14.4 samples at 262,144 sleep cycles
against a G/8 of 128. The bench takes no Farrow skip and no wander of the crystal.

Context
-------

``context_valid`` says that timing, offsets and symbol count describe the received signal and can be
advanced at the next burst. A change of ``locked`` from 0 to 1 sets it one core cycle later, so one
snapshot can show ``locked`` with ``context_valid`` = 0. ``ctx_load`` also sets it. It is cleared by a
core reset, by ``context_drop``, by a change of ``mode_4k`` or ``guard``, and by a fall of ``locked``.
A clearing event wins over a setting one in the same cycle.

After ``ctx_load`` or ``resume_valid`` the lock detector leaves the locked state on purpose, to check
the context with one peak. From either pulse until ``locked`` rises, a fall of ``locked`` does not
clear the context. If ``locked`` has not risen 131,072 core cycles (1.75 ms at 75 MHz) after the
pulse, the resume peak was missed and the detector searches, so ``context_valid`` is cleared. This is
longer than the worst resume lock of 2N + 1.25G + G/2 = 9,856 samples in 4K at G = N/4 (80,900
cycles at 75 MHz and 97,020 at 90 MHz).

``context_drop`` is a one-cycle pulse, which the lock detector takes as an order to search. It is
issued on any of these events.

* ``adc_reset_seen`` outside the masked span of the sleep entry and wake (request to burst start).
* A rising edge of ``adc_gap``.
* A time-out of the boundary wait or the drain.
* At burst start, an invalid off count or a saturated gap count.
* After the arithmetic, a quotient above 65,535.

``state_invalidate`` is a one-cycle pulse that makes the time filter mark every estimate invalid
(age 255). It is issued once when ``cfg_loaded`` rises after a core reset, after every change of
``mode_4k`` or ``guard`` while ``cfg_loaded`` = 1, and whenever a burst starts without a context: at
burst start when the context is not valid or is dropped there, and after the arithmetic when the
quotient is too large. A burst that acquires from scratch thus starts from empty channel state. At
burst start the FFT has no window yet, so the time filter's pass never meets a carrier.

At burst start with a valid context the arithmetic runs and ``resume_valid`` follows. With an invalid
context the core issues ``state_invalidate`` instead and the burst acquires. The lock detector then
searches over the whole symbol.

Ages saturate at 254 in the time filter, and 255 marks an invalidated estimate only. An estimate
older than 254 symbols is therefore still used, with a weight set by the Doppler class.

Warm start
~~~~~~~~~~

A CONTEXT_MISC write with bit 16 set loads the host context into the core with a ``ctx_load`` pulse
and sets ``context_valid``. The units take the loaded timing, frequency word, integer offset and
scattered-pilot phase as they are. A ``ctx_load`` between the stop of step 2 and ``resume_valid``
cancels the advance of that burst, because the host context is newer than the off count.

Resets during a sleep
---------------------

A reset of the core alone leaves the sleep part counting. The root gate is enabled while
``rst_core_n`` is low, and after the release the clock stops again until the count ends. The core part
starts in a state that waits for ``sleep_ack`` to be low. A window that the sleep cut may still be open in
the FFT engine, so when the core part sees ``sleep_ack`` high in that state, from its third cycle out of
reset, and the FFT engine may hold windows of the block, it raises ``smp_hold``, and after the wake no sample reaches the FFT port until the next window
start. It then becomes awake without an advance, since the context is not valid after a reset.

A reset of the sleep domain alone raises ``tuner_pwr_req``, ``adc_enable`` and ``core_clk_request`` at
once and marks the off count invalid. A sleeping core wakes and drops its context at burst start. A
core that is waiting for ``sleep_ack`` keeps ``sleep_request`` high, and the sleep part starts a new off
count after its release. A calibration window that spans the reset is discarded.

An adc reset alone during the boundary wait drops the context, and the entry goes on to the drain.
An adc reset during the off time is not seen, because the adc domain is held in reset then anyway.
