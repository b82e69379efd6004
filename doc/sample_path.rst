Sample path
===========

The sample path carries the ADC samples from the adc clock domain into the core, corrects the
sample-clock offset and the carrier frequency offset, and hands the corrected samples to the FFT
engine. It consists of three units in series.

``sce_adc_fifo``
   Elastic buffer of 16 entries of 24 bits between ``clk_adc`` and the core clock ``clk``.
``sce_farrow``
   Cubic Farrow interpolator, steered by a timing NCO that follows the sample-clock offset ``sco``.
``sce_rotator``
   Carrier NCO with a quarter-wave sine table, complex multiplier, rounding and saturation to
   12 bits, and the FFT port register.

The path takes at most one sample in any four consecutive core cycles and brings a buffer read to
the FFT port in exactly 10 core cycles. Every stream in the path (``smp_*``, ``frw_*``, ``rot_*``,
``fft_smp_*``) carries at most one item in any four consecutive cycles. A valid is high for one
cycle per item, and the data registers beside it load only with their valid, so they hold the last
item between items. Every flop has an asynchronous reset, and every reset value is zero.

Notation
--------

All values are integers. Signed values are two's complement. ``a >>> n`` is the arithmetic shift
right, which equals floor(a / 2^n), and ``a >> n`` the same for values that are never negative.
Rounding to n fewer bits is ``(a + 2^(n-1)) >>> n``, that is, add half and shift. ``sat12(a)`` clips
a to the range -2048 to 2047. A value "mod 2^24" is reduced into 0 to 2^24 - 1. Cycle numbers count
rising edges of ``clk``. A value computed in cycle n is loaded into its register at the end of cycle
n and is seen by the next stage in cycle n + 1.

Pipeline
--------

The table gives the cycle of each stage relative to the cycle in which the buffer issues a read
(cycle 0). The valid in the right column is high in the cycle given in the left column.

=====  ================  ============================================  ==================
Cycle  Unit              Stage                                         Valid in the cycle
=====  ================  ============================================  ==================
0      ``sce_adc_fifo``  read issued, entry selected and registered
1      ``sce_farrow``    window shift, coefficients, timing NCO step   ``smp_valid``
2      ``sce_farrow``    partial products of the three coefficients
3      ``sce_farrow``    sum S of the three products
4      ``sce_farrow``    rounding of S, addition of 2·C0
5      ``sce_rotator``   phase rounding, sine table, carrier NCO step  ``frw_valid``
6      ``sce_rotator``   partial products of the complex multiply
7      ``sce_rotator``   sums of the complex multiply
8      ``sce_rotator``   rounding and saturation
9      ``sce_rotator``   FFT port register                             ``rot_valid``
10                                                                     ``fft_smp_valid``
=====  ================  ============================================  ==================

The latency from a read to ``fft_smp_valid`` is therefore 10 cycles for every read that produces an
output. The Farrow interpolator can also produce an extra output, which is not tied to a read and
leaves the FFT port in cycle 14 of the read that caused it (see *Timing NCO*).

Elastic buffer
--------------

Ports
~~~~~

==================  ===  ====  ==========  ==============================================================
Port                Dir  Bits  Clock       Function
==================  ===  ====  ==========  ==============================================================
``clk_adc``         in   1                 write clock
``rst_adc_n``       in   1     clk_adc     adc-domain reset, already synchronized, active low
``adc_i/q``         in   12    clk_adc     sample, signed
``adc_valid``       in   1     clk_adc     sample present at this edge
``clk``             in   1                 core clock
``rst_n``           in   1     clk         core reset, active low
``test_mode``       in   1                 bypasses the unit's reset synchronizers
``accept``          in   1     clk         level, 1 while the core takes samples
``gap_limit``       in   8     clk         cycles without a read that raise ``adc_gap``, from CORE_RATE
``smp_valid``       out  1     clk         sample pulse
``smp_i/q``         out  12    clk         sample, signed, held between pulses
``overflow``        out  1     clk         pulse, a sample was dropped because the buffer was full
``adc_gap``         out  1     clk         level, no sample read for ``gap_limit`` cycles while accepting
``adc_reset_seen``  out  1     clk         pulse, the adc side entered reset
==================  ===  ====  ==========  ==============================================================

Storage and pointers
~~~~~~~~~~~~~~~~~~~~

The buffer holds 16 entries of 24 bits in flops, each entry {adc_i, adc_q} with adc_i in bits 23:12.
Each side keeps a 5-bit binary pointer b and its Gray code g = b ^ (b >> 1) in registers. The low four
bits of b address the entry. Each side's Gray pointer is carried into the other domain by a two-flop
synchronizer. The write side is full when its Gray pointer equals the synchronized read pointer with
its two upper bits inverted, and the read side is empty when its Gray pointer equals the synchronized
write pointer. Both tests use the synchronized copies, so the buffer may look fuller to the writer and
emptier to the reader than it is, never the reverse. Samples leave in the order in which they were
written, unchanged.

The entries are read by the core without a synchronizer. An entry is written at the adc edge that
moves the write pointer, so it has been stable for at least two core edges when the pointer is seen
on the read side. The constraints must therefore bound the delay from the entries to ``smp_i`` and
``smp_q``, and the skew between the bits of each Gray pointer, to one period of the receiving clock.

Resets
~~~~~~

The unit has two local resets, one for each side, both formed from ``rst_n`` AND ``rst_adc_n``. The
write-side reset is that signal through a reset synchronizer on ``clk_adc``, and the read-side reset
is the same signal through a reset synchronizer on ``clk``. Each is asserted asynchronously by a reset
of either domain and released two edges of its own clock after both are released. Both pointers
return to zero, so a reset of either side empties the buffer. In ``test_mode`` both synchronizers pass
the combined reset straight through.

Write side
~~~~~~~~~~

On the core side a register ``accept_core`` takes ``accept`` every cycle and is cleared by the
read-side reset. It reaches the write side through a two-flop synchronizer on ``clk_adc`` (cleared by
the write-side reset) as ``write_enable``. At each ``clk_adc`` edge with ``adc_valid`` = 1 the write
side does one of the following.

* With ``write_enable`` = 0 the sample is discarded.
* With ``write_enable`` = 1 and the buffer not full the sample is written and the write pointer
  advances.
* With ``write_enable`` = 1 and the buffer full the sample is dropped and the sticky overflow flag is
  set.

Input is therefore discarded until both sides are out of reset and ``accept`` has been seen in the
adc domain. Once ``accept`` falls, the write side stops writing two or three adc edges later. Samples
still in the buffer then stay there until ``accept`` rises again or a reset empties the buffer.

Read side
~~~~~~~~~

A read is issued in a cycle in which the buffer is not empty, ``accept_core`` = 1 and the spacing
counter is zero. The spacing counter is loaded with 3 by a read and counts down to zero, so reads are
at least four cycles apart. A read loads the addressed entry into ``smp_i``/``smp_q`` and sets
``smp_valid`` for the next cycle, and advances the read pointer.

A written sample is seen by the read side two or three core edges after its adc edge. At the
nominal ADC rate consecutive reads are therefore 8 or 9 cycles apart. After a burst faster than the
nominal rate the reads are exactly 4 cycles apart until the buffer is empty again, and the first read
after that can come 5 to 7 cycles after the one before.

Status outputs
~~~~~~~~~~~~~~

``overflow``
   The write side's sticky overflow flag is cleared only by the write-side reset. It is carried into
   the core by a two-flop synchronizer, and ``overflow`` is a pulse in the cycle after the
   synchronized flag rises. There is therefore one pulse per overflow episode between resets.

``adc_gap``
   An 8-bit gap counter G is cleared in any cycle in which ``accept_core`` = 0 or a read is issued,
   and otherwise counts up by one, stopping at the limit ``gap_limit`` (136 at 75 MHz). ``adc_gap``
   is 1 in every cycle in which G equals the limit, so it rises one cycle after the limit from the last
   read (or after ``accept_core`` rose) when no read came in between, and falls in the cycle after the
   next read. The limit is 136 cycles rather than the 16 x 8.203 = 131.3 cycles of 16 nominal sample
   periods, which leaves room for the sampling jitter of the write pointer. It follows CORE_RATE as
   ceil(K / 4) + 4 (162 at 90 MHz, *Baradero-SCE specification*, Core clock rate), and the input
   defaults to 136 where it is left unconnected. The counter is cleared by the read-side reset, so
   ``adc_gap`` is 0 while the adc side is in reset.

``adc_reset_seen``
   ``rst_adc_n`` passes through a reset synchronizer on ``clk`` of its own, which holds an adc reset
   until ``clk`` has run two edges after its release, so a reset that comes and goes while ``clk`` is
   stopped is still seen. Its output is sampled by a two-flop synchronizer cleared by ``rst_n``, and
   ``adc_reset_seen`` is a pulse in the cycle after the sampled level falls. That is 3 or 4 cycles
   after ``rst_adc_n`` falls while ``clk`` runs. A core reset clears the detector and gives no pulse.

Farrow interpolator
-------------------

Ports
~~~~~

=============  ===  ====  =============================================================
Port           Dir  Bits  Function
=============  ===  ====  =============================================================
``sco``        in   16    sample-clock offset, signed, 2^-24 of a sample per sample
``in_valid``   in   1     input sample pulse (``smp_valid``)
``in_i/q``     in   12    input sample x, signed
``out_valid``  out  1     output sample pulse (``frw_valid``)
``out_i/q``    out  14    output sample Y at twice the input scale, signed
=============  ===  ====  =============================================================

``sco`` is positive when the ADC runs fast. With an ADC fast by e (a fraction, 1e-6 for 1 ppm)
the right value is sco = e · 2^24, rounded, and the output then has one sample fewer every 1/e input
samples. ``sco`` may change only while no samples flow, and at least 8 cycles before the next input,
because the powers of the next fractions are computed from it ahead of use.

Window and coefficients
~~~~~~~~~~~~~~~~~~~~~~~

Each input x enters a window of four samples (xm1, x0, x1, x2), x2 being the newest. The window is
held in three history registers per rail, loaded with every input, including an input whose output is
skipped, and reset to zero. In the cycle of ``in_valid`` the four coefficients are formed from the
history and the new input, both rails alike:

.. code-block:: text

   C0 = x0
   C1 = x1 - xm1                           13 bits signed
   C2 = 2·xm1 - 5·x0 + 4·x1 - x2           16 bits signed
   C3 = 3·x0 - 3·x1 + x2 - xm1             15 bits signed

These are twice the Catmull-Rom coefficients (Keys, a = -1/2), so that no half LSB is lost. The
interpolated value between x0 and x1 at the fraction mu is then y = C0 + (C1·mu + C2·mu^2 +
C3·mu^3) / 2, and the unit delivers Y = 2y.

Powers of mu
~~~~~~~~~~~~

An output is computed at a 16-bit fraction m1 taken from the top of the 24-bit NCO value mu,
together with its rounded powers:

.. code-block:: text

   m1 = mu >> 8                            16 bits unsigned, m1 / 2^16 in 0 .. 1
   m2 = (m1·m1 + 2^15) >> 16               16 bits unsigned
   m3 = (m2·m1 + 2^15) >> 16               16 bits unsigned

The powers are computed ahead of use by a four-stage pipeline that is shared between the regular
and the extra fraction of the next input, so every output, regular or extra, uses exactly these
values.

Products and sum
~~~~~~~~~~~~~~~~

.. code-block:: text

   S = C1·m1 + C2·m2 + C3·m3               33 bits signed
   Y = 2·C0 + ((S + 2^15) >>> 16)          14 bits signed

Y needs no saturation. The weights of the cubic sum to at most 1.25 in magnitude, so
abs(Y) <= 2 x 1.25 x 2048 = 5120 plus less than two LSB of rounding, well inside the 14-bit range.
At m1 = 0 the sum S is zero and Y = 2·x0 exactly.

Timing NCO
~~~~~~~~~~

The NCO state is a 24-bit unsigned fraction mu and a flag ``skip``, both reset to zero. At every
input the NCO takes one of the steps below, in the cycle of ``in_valid``. The value U is 2^24, and
a = mu + sco is formed with ``sco`` sign-extended.

=========================  ==========================  ==================================  =========
Condition                  Outputs of this input       New mu                              New skip
=========================  ==========================  ==================================  =========
skip = 1                   none                        mu                                  0
skip = 0, 0 <= a < U       regular at mu               a                                   0
skip = 0, a >= U           regular at mu               a - U                               1
skip = 0, a < 0            regular at mu, extra at     a + U + sco                         0
                           a + U
=========================  ==========================  ==================================  =========

"At mu" means with m1 = mu >> 8 of that value. The regular output's ``out_valid`` is high four
cycles after ``in_valid``, and the extra output's eight cycles after it. The extra output uses the
same window and coefficients as the regular one.

Each output lies 1 + sco / 2^24 input samples after the one before it, measured on the grid of input
samples, so the rule above is an exact resampler of rate 1 / (1 + sco / 2^24). A positive ``sco``
makes mu climb, and when it passes 1 the next input has no output (skip). A negative ``sco`` makes mu
fall, and when it passes below 0 the input gives a second output from the same window (extra). With
``sco`` = 0, mu stays 0 and every input gives exactly one output, Y = 2·x0, where x0 is the input two
samples before the newest. The output stream is then the input stream, doubled and delayed by two
samples, the first two outputs after reset being zero.

The extra output needs a free slot in the output stream. It is cancelled, and only it, when the next
input arrives 4, 5, 6 or 7 cycles after the input that caused it, that is, when the next buffer read
comes less than 8 cycles after the read that caused it. The NCO state is not affected by the
cancellation, so the output stream then lacks one sample of the resampled grid. At the nominal ADC
rate reads are 8 or 9 cycles apart and no extra output is cancelled. A cancellation can happen only
while the buffer drains after a burst faster than the nominal rate.

Carrier rotator
---------------

Ports
~~~~~

==================  ===  ====  =================================================================
Port                Dir  Bits  Function
==================  ===  ====  =================================================================
``mode_4k``         in   1     1 for 4K (N = 4096), 0 for 2K (N = 2048)
``in_valid``        in   1     input sample pulse (``frw_valid``)
``in_i/q``          in   14    input sample at twice the output scale, signed
``cfo_frac_valid``  in   1     pulse, fractional offset residual present; the top passes the
                               correlator's pulse only while CONTROL.run is 1, so with
                               acquisition off the host owns the word
``smp_hold``        in   1     withhold samples from the FFT port until a window start
``cfo_frac``        in   16    residual, signed, 2^-16 of a carrier spacing
``int_valid``       in   1     pulse, integer offset present; passed only while CONTROL.run is 1
``int_offset``      in   8     integer offset, signed, carriers
``ctx_load``        in   1     pulse, load ``ctx_cfo`` into the frequency word
``ctx_cfo``         in   24    frequency word of the resume context
``resume_valid``    in   1     pulse, add ``resume_phase`` to the phase
``resume_phase``    in   24    phase advance over the off time, 2^-24 of a cycle
``context_drop``    in   1     not used by the rotator, the frequency word is kept
``cfo_word``        out  24    frequency word, signed, 2^-24 of a cycle per sample
``rot_valid``       out  1     rotated sample pulse
``rot_i/q``         out  12    rotated sample, signed, held between pulses
``win_start_next``  in   1     the next ``rot_valid`` sample starts an FFT window
``fft_smp_i/q``     out  12    FFT port sample, signed, held between pulses
``fft_smp_valid``   out  1     FFT port sample pulse
``fft_smp_start``   out  1     first sample of an FFT window
==================  ===  ====  =================================================================

Frequency word
~~~~~~~~~~~~~~

The frequency word W (``cfo_word``) is a 24-bit register, read as signed, in units of 2^-24 of a
cycle per sample. A positive W corrects a signal that lies above its nominal frequency. With
s = 13 and r = 4 in 2K, and s = 12 and r = 5 in 4K, so that 2^s = 2^24 / N, the word is updated in
every cycle as follows.

.. code-block:: text

   if ctx_load:  W' = ctx_cfo
   else:         W' = (W + DI + DF) mod 2^24
   DI = int_offset · 2^s                       if int_valid, else 0
   DF = (cfo_frac + 2^(r-1)) >>> r             if cfo_frac_valid, else 0

DI moves the word by ``int_offset`` carrier spacings. DF is half the residual, which is the loop gain
of 1/2 applied to cfo_frac · (2^24 / N) / 2^16. When ``ctx_load`` meets either pulse in the same cycle,
``ctx_load`` wins and the pulse is lost. The word wraps modulo 2^24 and never saturates. The correlator
gives no residual for the one window that spans an integer step, because that window measures the
step as well (*Timing recovery*, Report timing).

Phase
~~~~~

The phase P is a 24-bit register in units of 2^-24 of a cycle. Each sample is rotated with the value
of P in its ``in_valid`` cycle, and P then advances. In every cycle

.. code-block:: text

   P' = (P + (W if in_valid, else 0) + (resume_phase if resume_valid, else 0)) mod 2^24

where W is the word before any update in the same cycle. A word loaded or changed in a cycle is
therefore first used by the next sample after that cycle.

Sine table
~~~~~~~~~~

The phase is rounded to a 10-bit table index and split into a quadrant and an address:

.. code-block:: text

   k = ((P + 2^13) >> 14) mod 1024
   q = k >> 8                 (0 .. 3)
   a = k mod 256              (0 .. 255)

The quarter-wave table holds 257 unsigned values, T[j] = floor(16384 · sin(pi · j / 512) + 1/2) for
j = 0 to 256, so T[0] = 0, T[128] = 11585, T[255] = T[256] = 16384. Cosine and sine, 16 bits signed
with 16384 standing for 1.0, are

==  =============  =============
q   cos            sin
==  =============  =============
0   T[256 - a]     T[a]
1   -T[a]          T[256 - a]
2   -T[256 - a]    -T[a]
3   T[a]           -T[256 - a]
==  =============  =============

so phase 0 gives cos = 16384 and sin = 0 exactly.

Rotation
~~~~~~~~

With I and Q the 14-bit input, the sample is multiplied by cos - j·sin, that is, turned by the
negative of the phase:

.. code-block:: text

   SI = I·cos + Q·sin                          30 bits signed
   SQ = Q·cos - I·sin                          30 bits signed
   rot_i = sat12((SI + 2^14) >>> 15)
   rot_q = sat12((SQ + 2^14) >>> 15)

The shift by 15 removes the table's 2^14 and the input's factor of 2. At phase 0 the result is
exactly the input halved, so with ``sco`` = 0 and W = 0 the FFT port shows the ADC samples unchanged,
two samples late.
Saturation is needed because the Farrow gain (up to 1.25) and the rotation (up to sqrt 2 on one rail,
at odd multiples of 45 degrees) can take a full-scale input to 2560 x 1.414 = 3620.

FFT port
~~~~~~~~

The FFT port register loads ``fft_smp_i``/``fft_smp_q`` from ``rot_i``/``rot_q`` when ``rot_valid``
is 1 and holds them otherwise. ``fft_smp_valid`` is ``rot_valid`` AND (``win_start_next`` OR NOT
``smp_hold``) delayed by one cycle, and ``fft_smp_start`` is ``rot_valid`` AND ``win_start_next``
delayed by one cycle. The sequencer raises ``smp_hold`` when a sleep cuts an FFT window, or one
that may be open from before a core reset, and drops it after the next window start, so that the FFT
engine abandons the cut window and never completes it with samples of the next burst (see *Sleep
and resume*).
