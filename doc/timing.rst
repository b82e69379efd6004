Timing recovery
===============

Symbol timing and the fractional carrier offset are found by two units on the
core clock. ``sce_gi_corr`` correlates each rotator sample with the sample one
FFT length earlier, sums the products over the guard interval in 16 blocks and
reports the best block end of every symbol as a peak. ``sce_lock`` keeps the
symbol grid, judges the peaks with two thresholds, marks the first sample of
every FFT window and reports window moves.

Both units work on rotator samples (``in_valid`` from ``rot_valid``). At most
one sample arrives in any four consecutive core cycles. Every rule below is
stated per sample, and every event that depends on a peak takes effect at a
fixed sample, so the results do not depend on the sample rate.

Sizes
-----

The configuration inputs ``mode_4k`` and ``guard`` (code ``g`` = 0 to 3) give
the sizes below. They are static while samples flow.

============================= ===================== =====================
Quantity                      2K                    4K
============================= ===================== =====================
FFT length ``N``              2048                  4096
guard length ``G``            ``64 << g``           ``128 << g``
block length ``B = G/16``     ``4 << g``            ``8 << g``
symbol length ``L = N + G``   2112 to 2560          4224 to 5120
blocks per window ``W = L/B`` 528, 272, 144, 80     528, 272, 144, 80
eligibility ``H_min``         ``N + G/4``           ``N + G/4``
============================= ===================== =====================

Sample index
------------

``sce_lock`` owns ``smp_count``, a 16-bit counter that is 0 after reset and
increments after every sample. The sample in whose ``in_valid`` cycle
``smp_count`` equals ``k`` has index ``k``. Index arithmetic is modulo 2^16,
and a difference of indices is read as a signed 16-bit number. Because 2^16
is a multiple of 4096 and of every ``B``, the delay line and the block grid
run on across the wrap without a step.

Correlator
----------

Quantizer
~~~~~~~~~

Each 12-bit component ``v`` (``in_i``, ``in_q``) is reduced to 4 bits by
``q = min(7, floor((v + 128) / 256))``. The result lies in -8 to 7. The
current sample is ``x = (xi, xq)`` with ``xi = q(in_i)`` and ``xq = q(in_q)``.

Delay line
~~~~~~~~~~

The delay line holds the last 4096 quantized samples in ``u_corr_mem0`` and
``u_corr_mem1`` (instances of ``sce_sram_512x32``, port 0 only). Sample ``k``
is stored at address ``a = k mod 4096``:

=========================== ==================================================
Field                       Value
=========================== ==================================================
macro                       ``a[11]`` (0 selects ``u_corr_mem0``)
row (``addr``)              ``a[10:2]``
byte lane                   ``a[1:0]``, bits ``8*lane+7`` to ``8*lane``
I nibble                    bits ``8*lane+7`` to ``8*lane+4``, ``xi``
Q nibble                    bits ``8*lane+3`` to ``8*lane``, ``xq``
=========================== ==================================================

The delayed sample ``k - N`` has the same row and lane. It is in the other
macro in 2K (``a[11] xor 1``) and in the same word in 4K. Every sample costs
one read and one byte write (``wmask`` one-hot on the lane, ``wdata`` the
byte repeated four times). The read is presented in the cycle after
``in_valid`` and the write one cycle later, so that in 4K the old sample is
read before it is overwritten. Read data are captured at the clock edge after
the macro's falling-edge output, in one register per macro with no logic in
front. The lane is selected after that register.

History and pairing
~~~~~~~~~~~~~~~~~~~

The history count ``H`` tells how many samples have been written since the
delay line was last restarted. It is 0 after reset. Sample ``k`` is the first
sample after a restart when ``burst_start`` was asserted in any cycle after
the previous sample's ``in_valid`` cycle, up to and including sample ``k``'s
own. The sequencer pulses ``burst_start`` one cycle after the first sample of
a burst leaves the elastic buffer, so that sample restarts the history. Then
``H_k = 1``, and otherwise
``H_k = min(H_(k-1) + 1, 8191)``.

Sample ``k`` is paired when ``H_k > N``. Its delayed sample is then
``y = (yi, yq)``, the stored sample ``k - N``. An unpaired sample contributes
nothing. The memory contents are never cleared, and the history count alone
keeps stale or unwritten words out of the sums.

Products and block sums
~~~~~~~~~~~~~~~~~~~~~~~

For a paired sample (``x * conj(y)`` and the energy of both):

* ``Pi = xi*yi + xq*yq`` (-112 to 128)
* ``Pq = xq*yi - xi*yq`` (-120 to 120)
* ``Pe = xi*xi + xq*xq + yi*yi + yq*yq`` (0 to 256)

For an unpaired sample all three are 0. Block ``b`` holds the samples with
``floor(k / B) = b``, and its last sample (``k mod B = B - 1``) is a block
end. The block sums ``Si``, ``Sq`` (15-bit signed) and ``Se`` (15-bit
unsigned) add the three products over the samples of a block. The 16 most
recent block sums are held in flops. At block end ``e`` the window sums
``Ci``, ``Cq`` (19-bit signed) and ``E`` (19-bit unsigned) are the sums of
those 16 block sums, which cover samples ``e - G + 1`` to ``e``. They are
kept as running sums (add the new block, subtract the block that leaves),
which is exact.

Because every window is shorter than ``N``, a window whose block end is
eligible (below) contains no sample from before the last restart.

Metric and thresholds
~~~~~~~~~~~~~~~~~~~~~

At every block end:

* ``Amax = max(|Ci|, |Cq|)`` and ``Amin = min(|Ci|, |Cq|)``
* ``R = 8*Amax + 3*Amin``, an estimate of ``8*|C|`` (21 bits unsigned)
* ``Lambda = R - 3*E``, the selection metric (22 bits signed)

``Lambda`` is the maximum-likelihood metric ``|C| - rho*E/2`` with
``rho = 3/4``, scaled by 8. It falls off on both sides of the true peak even
in a partial window, where the plain ratio ``|C|/E`` is flat. In a partial
window only the energy term pulls the metric down after the peak, and with
``rho = 1/2`` the random growth of ``|C|`` over the unmatched pairs can
outweigh it for a few blocks. With ``rho = 3/4`` the metric still rises over
matched pairs down to about 5 dB signal-to-noise ratio.

A peak is above the upper threshold (``peak_hi``) when
``64*R > thr_hi*E`` and above the lower threshold (``peak_lo``) when
``64*R > thr_lo*E``, with the thresholds taken as unsigned 8-bit numbers.
This compares ``2|C|/E``, which is 1 for a noise-free guard interval, with
``thr/256``.

Eligibility and passes
~~~~~~~~~~~~~~~~~~~~~~

A block end ``e`` is eligible when ``H_e >= N + G/4``, that is when at least
a quarter of its window is paired.

Each block end is taken with the value of ``search_restrict`` seen with its
sample (the mode). A block end whose mode differs from that of the previous
block end is a mode change. The previous mode is 0 after reset.

A window counter counts every block end in either mode and is 0 after reset.
A block end at which the counter reads ``W - 1`` or more is a window end, and
the counter then returns to 0. At any other block end it increments.

Full search (mode 0). A block end is considered when it is eligible. The
window ends at every window end. A window is reported when at least one of
its block ends was considered and none of its block ends was a mode change.
The first window after the return from restricted search is therefore never
reported.

Restricted search (mode 1). With ``c = search_center`` seen with the sample
of block end ``e``, ``d = e - N - c`` as a signed 16-bit number. The block end
is in range when ``-G/2 <= d <= G/2``, considered when it is in range and
eligible, and it ends the pass when it is in range and ``d > G/2 - B``. The
block end with ``-B <= d < 0``, one block ahead of the predicted peak, is the
check point of the range. A pass consists of the block ends since the
previous pass end or mode change, and it is reported when its check point was
eligible. A range whose check point is not eligible reports nothing, and the
search goes on to the next symbol's range. This keeps a symbol whose guard
interval arrived with less than a quarter of its length from giving a late,
weak peak, because the block ends after the true peak of such a symbol can be
eligible while the peak itself is not. The check point lies one block early
because the grid may be one block off the true peak.

In both modes the reported peak is the considered block end of the pass with
the largest ``Lambda``. Of equal values the earliest wins. Its position is
``peak_pos = e - N`` (modulo 2^16), the index of the last sample of the guard
interval, so the FFT window starts at ``peak_pos + 1``.

Report timing
~~~~~~~~~~~~~

For a pass that ends at block end ``w``, ``peak_valid`` is a pulse in the
cycle after the ``in_valid`` cycle of sample ``w + 3``. ``peak_pos``,
``peak_hi`` and ``peak_lo`` change only with that pulse and hold until the
next one. When ``peak_hi`` is 1, ``cfo_frac_valid`` follows as a pulse in the
cycle after the ``in_valid`` cycle of sample ``w + 7``, with ``cfo_frac``
held until the next one. Peaks below the upper threshold give no frequency
correction.

A report is dropped, with neither pulse, when ``resume_valid`` is asserted
after the ``in_valid`` cycle of ``w`` and no later than that of sample
``w + 3``, or when ``search_restrict`` in the ``in_valid`` cycle of sample
``w + 3`` differs from the mode of the pass. Otherwise a window that ended
just before a sleep would be judged against the advanced grid as the resume
peak. A ``resume_valid`` after that and no later than the ``in_valid`` cycle
of sample ``w + 7`` drops ``cfo_frac_valid`` alone.

An integer step (``int_step``, the ``int_valid`` pulse that the top passes
while CONTROL.run is 1) changes the frequency word between two samples. A
window whose guard interval holds samples from before the step and whose copy
holds samples from after it measures the step as well, ``int_offset * (k - u)
/ N`` cycles for guard sample ``k`` and step position ``u``. The step follows a
window end by a carrier pass of the FFT, a number of core cycles, so that
error would depend on the core clock. The unit therefore keeps ``u``, the
``smp_count`` in the cycle of the step, and gives no ``cfo_frac_valid`` pulse
for the report with ``(peak_pos + N - u) mod 2^16 < N + G``. ``peak_valid``
and its fields are not affected. The kept step is cleared by ``resume_valid``
and at the ``w + 7`` sample of any report with ``(peak_pos + N - u) mod 2^16 <
2^15``, that is one whose window ends at or after the step.

The pipeline needs 12 cycles from the ``in_valid`` of ``w`` to the flags and
25 to the CORDIC result. Samples ``w + 3`` and ``w + 7`` come no earlier than
12 and 28 cycles after ``w``.

Fractional frequency offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The angle of the peak's ``(Ci, Cq)`` is ``2*pi`` times the carrier offset in
carrier spacings. It is found by a vectoring CORDIC on 29-bit signed ``x`` and
``y`` with a 16-bit angle ``z`` in units of ``2*pi/65536``, modulo 2^16. The
inputs carry 8 fraction bits, because a short guard interval with 4-bit
samples gives correlations of only a few hundred, and integer shifts would
then lose several units of the angle.

Start. When ``Ci < 0``, ``x = -256*Ci``, ``y = -256*Cq`` and ``z = 32768``.
Otherwise ``x = 256*Ci``, ``y = 256*Cq`` and ``z = 0``.

Iterations ``i = 0`` to 13, with ``>>>`` an arithmetic shift (floor):

* when ``y >= 0``: ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
  ``z' = z + T(i)``
* when ``y < 0``: ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
  ``z' = z - T(i)``

``T(i) = round(atan(2^-i) * 65536 / (2*pi))`` gives:

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
i    0    1    2    3    4    5    6    7    8    9    10   11   12   13
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
T(i) 8192 4836 2555 1297 651  326  163  81   41   20   10   5    3    1
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

``cfo_frac`` is the final ``z`` as a signed 16-bit number, in units of
2^-16 carrier spacing. A positive value means the samples still turn forward
(the frequency word must grow).

Lock detector
-------------

Symbol grid
~~~~~~~~~~~

``timing_pos`` (13 bits) is the position in the symbol of the next sample.
Positions 0 to ``G - 1`` are the guard interval and ``G`` to ``L - 1`` the
FFT window. At every sample the position advances to ``timing_pos + 1``, or to
0 when ``timing_pos >= L - 1``. The grid runs in every state, and a peak moves
it as described below. It is 0 after reset.

States
~~~~~~

===== ========= =============================================================
Code  State     Behaviour
===== ========= =============================================================
0     idle      ``run = 0``, peaks are ignored
1     search    waits for a peak above the upper threshold
2     verify    counts agreeing peaks above the upper threshold
3     locked    windows are marked and misses counted
4     resume    windows are marked, restricted search near the prediction
===== ========= =============================================================

``lock_state`` is the code, ``locked`` is 1 in state 3 and ``search_restrict``
is 1 in state 4. Windows are marked in states 3 and 4.

Peak evaluation
~~~~~~~~~~~~~~~

A peak arrives in the cycle after the ``in_valid`` of sample ``w + 3``, when
``smp_count`` and ``timing_pos`` describe sample ``w + 4``. From them:

* ``a1 = smp_count - peak_pos - N - 1`` (modulo 2^16, 3 to ``L + 3``)
* ``z = timing_pos - a1``
* the offset ``e`` is ``z - L`` when ``z >= L/2``, ``z + L`` when
  ``z < -L/2``, and ``z`` otherwise
* the anchor ``t`` is ``a1 - L`` when ``a1 >= L``, and ``a1`` otherwise

``e`` is the distance of the peak from the grid's guard end, positive when the
peak is later. ``t`` is the position of the next sample in a grid whose guard
ends at ``peak_pos``. A peak agrees when ``|e| <= B``. The state after the
decision holds from the third cycle after ``peak_valid``, which is no later
than the ``in_valid`` cycle of sample ``w + 4``.

Transitions
~~~~~~~~~~~

The events of one cycle are taken in the order of the table. The first that
applies decides the state, and a peak is judged only when none of the others
occurred.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - State
     - Event
     - Result
   * - any
     - ``run = 0``
     - idle
   * - idle
     - ``run = 1``
     - resume when the loaded-context flag or ``ctx_load`` is set and ``context_drop`` is not, otherwise search
   * - other
     - ``context_drop``
     - search
   * - other
     - ``ctx_load``
     - resume
   * - locked, resume
     - ``resume_valid``
     - resume, with the grid advanced by ``resume_offset``
   * - search, verify
     - ``resume_valid``
     - search, with the grid advanced by ``resume_offset``
   * - search
     - peak with ``peak_hi``
     - verify with count 1, ``timing_pos = t``
   * - verify
     - peak with ``peak_hi`` that agrees
     - count + 1 and ``timing_pos = t``, locked at 4
   * - verify
     - peak with ``peak_hi`` that disagrees
     - count 1, ``timing_pos = t``
   * - verify
     - peak without ``peak_hi``
     - search
   * - locked, settling
     - peak with ``peak_lo`` and ``|e| <= G/2``
     - misses 0, shift ``e`` without move report, settling ends
   * - locked, not settling
     - peak with ``peak_lo`` that agrees
     - misses 0, move rule below
   * - locked
     - any other peak
     - misses + 1, search at 3
   * - resume
     - peak with ``peak_hi`` and ``|e| <= G/2``
     - locked and settling, shift ``e`` without move report
   * - resume
     - any other peak
     - search

Entering locked clears the miss count and the last offset. Leaving locked
clears a pending shift, an outstanding move report and the settling flag.
``resume_valid`` in idle is ignored.

The miss that sends the detector from locked to search is a loss of lock.
No other event in the table is a loss, and the only other way from locked
to search is a context drop. The register block finds a loss one cycle
after the detector decides it, from ``locked``, ``lock_state`` and
``context_drop`` (*Baradero-SCE interface*, Lost-lock flag), so the
detector has no output for it.

``ctx_load`` sets ``timing_pos`` to ``ctx_timing`` (0 when ``ctx_timing`` is
``L`` or more) whatever else happens in the cycle, and overrides a sample in
the same cycle. ``ctx_timing`` thus has the meaning of ``timing_pos``. The
loaded-context flag is set by ``ctx_load`` when the next state is idle. It is
cleared by ``context_drop`` and when the detector leaves idle.

When ``resume_valid`` advances the grid, the next position becomes
``n + resume_offset``, less ``L`` when that is ``L`` or more, where ``n`` is
the position after a sample in the same cycle (or ``timing_pos`` without
one). ``resume_offset`` is the number of samples, modulo ``L``, that were not
received during the off time, and must be below ``L``.

Window moves
~~~~~~~~~~~~

In locked state every agreeing peak is compared with the last offset (0 after
entering locked). When ``e`` is 0 the last offset becomes 0. When ``e`` is not
0 and equals the last offset, a shift of ``e`` with a move report is made
pending and the last offset becomes 0. Otherwise the last offset becomes
``e``. A miss clears the last offset. A window thus moves only after two
peaks in a row show the same offset, which keeps a peak that dithers between
two block ends from turning the channel estimates every symbol.

Shifts
~~~~~~

Shifts in locked state wait for a point where they can neither skip nor
repeat a window start or a window end. A pending shift ``s`` is applied at a
sample when no move report is outstanding and, with ``n`` the position that
the next sample would have, ``n <= G`` and ``0 <= n - s <= G``. The next
sample then has position ``n - s``. A shift with a move report then makes the
report outstanding with ``win_move = s`` (8 bits signed, ``|s| <= B``). Every
position occurs once in ``L`` samples and peaks are at least ``L`` samples
apart, so a shift is always applied before the next peak is judged.

Markers and outputs
~~~~~~~~~~~~~~~~~~~

=================== ===========================================================
Output              Rule
=================== ===========================================================
``win_start_next``  registered, 1 while the state is locked or resume and
                    ``timing_pos = G``, so it is 1 in the ``in_valid`` cycle
                    of the first sample of every window
``symbols_sent``    16 bits, counts samples with ``in_valid`` and
                    ``win_start_next``
``win_move_valid``  pulse in the cycle after the ``in_valid`` of the first
                    marked window start while a move report is outstanding,
                    with ``win_move``, in the cycle of ``fft_smp_start``
``sym_boundary``    pulse in the cycle after the ``in_valid`` of a sample at
                    position ``L - 1`` that follows a marked window start
                    (the last sample of the FFT window)
``search_center``   registered every cycle as
                    ``smp_count - timing_pos + G - 1``, less ``L`` when
                    ``timing_pos < 3G/4``: the index of the guard end whose
                    correlation peak is current
``timing_pos``      position of the next sample
=================== ===========================================================

Outputs that ``sce_gi_corr`` uses (``search_restrict``, ``search_center``) are
taken by it in the cycle after ``in_valid``, when they reflect the lock state
and counters of that ``in_valid`` cycle.

Resume
------

After a sleep the sequencer pulses ``resume_valid`` shortly after burst start,
when it has computed the advance (60 core cycles, about seven samples at the
nominal rate). The correlator restarts its history with the first sample of
the burst (``burst_start``) and again with the pulse, the lock detector
advances the grid by ``resume_offset`` and enters resume, and windows are
marked at the predicted positions. The samples that arrived before the pulse
have already moved the grid, so the advance is the same whenever it comes.
They are dropped from the history, because the rotator adds ``resume_phase``
only with the pulse: their guard copies N samples later are corrected, so
each of their pairs would turn by minus ``resume_phase`` against the others
and could cancel a short first window (in 2K at ``G = N/32`` with burst
start 35 to 48 samples into the guard interval). The restricted search looks at block ends within
``G/2`` of the predicted correlation peak. The first range whose check point
has paired history over a quarter of a guard interval gives a peak. Above the
upper threshold it locks, and its offset is applied as a shift without a move
report, because it corrects the prediction and not the channel. A peak below
the upper threshold sends the detector to full search.

A partial window places its peak less precisely than a full one. The first
peak in locked state after a resume therefore settles the grid: above the
lower threshold and within ``G/2`` it clears the misses and its offset is
applied as a shift without a move report. Later peaks follow the normal
locked rules.

In the worst case, when the history restart comes just too late for the
first symbol's check point, the range that locks ends ``2N + 1.25G + B + G/2``
samples after the restart, and the lock decision follows its last sample by
four samples (``w + 4``). In 2K at ``G = N/32`` that is 4216 samples after the
restart, which comes with ``resume_valid`` up to eight samples after burst
start, so the lock comes at most 4224 samples after burst start, exactly two
2K symbols. The one-block margin of the check point and the resume arithmetic
take all the slack that the 2K budget leaves.

Ports
-----

``sce_gi_corr``:

=================== ===== ====== ===========================================
Port                Dir   Width  Use
=================== ===== ====== ===========================================
``clk``, ``rst_n``  in    1      core clock, asynchronous reset (low)
``mode_4k``         in    1      FFT length 4096
``guard``           in    2      guard code
``thr_hi``          in    8      upper threshold, in 1/256
``thr_lo``          in    8      lower threshold, in 1/256
``in_valid``        in    1      rotator sample
``in_i``, ``in_q``  in    12     rotator sample, signed
``smp_count``       in    16     index of the sample
``search_restrict`` in    1      restricted search
``search_center``   in    16     predicted guard end
``resume_valid``    in    1      drops a pending report
``burst_start``     in    1      restart of the history
``int_step``        in    1      integer step of the rotator (pulse)
``peak_valid``      out   1      peak report (pulse)
``peak_pos``        out   16     index of the guard end
``peak_hi``         out   1      above the upper threshold
``peak_lo``         out   1      above the lower threshold
``cfo_frac_valid``  out   1      offset report (pulse)
``cfo_frac``        out   16     residual offset, 2^-16 carrier spacing
=================== ===== ====== ===========================================

``sce_lock``:

=================== ===== ====== ===========================================
Port                Dir   Width  Use
=================== ===== ====== ===========================================
``clk``, ``rst_n``  in    1      core clock, asynchronous reset (low)
``run``             in    1      datapath enabled
``mode_4k``         in    1      FFT length 4096
``guard``           in    2      guard code
``in_valid``        in    1      rotator sample
``peak_valid``      in    1      from the correlator
``peak_pos``        in    16     from the correlator
``peak_hi``         in    1      from the correlator
``peak_lo``         in    1      from the correlator
``ctx_load``        in    1      load ``ctx_timing`` and resume
``ctx_timing``      in    13     position of the next sample
``resume_valid``    in    1      wake-up after sleep
``resume_offset``   in    13     grid advance, below ``L``
``context_drop``    in    1      back to search
``smp_count``       out   16     sample index
``search_restrict`` out   1      state 4
``search_center``   out   16     predicted guard end
``win_start_next``  out   1      next sample starts a window
``sym_boundary``    out   1      window end (pulse)
``locked``          out   1      state 3
``lock_state``      out   3      state code
``timing_pos``      out   13     position of the next sample
``symbols_sent``    out   16     marked window starts
``win_move_valid``  out   1      window move (pulse)
``win_move``        out   8      move in samples, positive later
=================== ===== ====== ===========================================

Every flop of both units resets to 0.
