Carrier front end
=================

The carrier front end takes the carriers that the FFT engine returns and
prepares them for the frequency interpolator. It consists of two units.
``sce_cpilot`` registers the carriers, numbers them, marks the pilot and TPS
positions and measures the integer frequency offset, the scattered-pilot phase
and the Doppler class. ``sce_time_filter`` keeps one state word for every
pilot-bearing carrier in six SRAM macros, updates it from the pilots once a
symbol and passes every carrier on together with the new estimate.

Both units run on the core clock. Every flop has an asynchronous reset.
Signed values are two's complement. ``round(x / 2^n)`` means
``(x + 2^(n-1)) >>> n`` and ``floor(x / 2^n)`` means ``x >>> n``, where
``>>>`` is the arithmetic shift right. ``sat14`` clips to -8192..8191.

Symbol sizes
------------

.. list-table::
   :header-rows: 1

   * - Mode
     - N
     - Carriers k
     - Kmax
     - Pilot-bearing carriers k = 3p
     - State addresses used
   * - 2K
     - 2048
     - 0 to 1704
     - 1704
     - p = 0 to 568
     - 0 to 189
   * - 4K
     - 4096
     - 0 to 3408
     - 3408
     - p = 0 to 1136
     - 0 to 378

Carriers arrive in order, k = 0 first, at most one in any four consecutive core
cycles. Both units count carriers from the first carrier of a symbol and rely
on this order. Every continual and scattered pilot lies on a pilot-bearing
carrier, and no TPS carrier does.

Ports
-----

sce_cpilot
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mode_4k``
     - in
     - 1
     - 4K mode, static while carriers flow
   * - ``fft_car_i``, ``fft_car_q``
     - in
     - 17
     - carrier y from the FFT, signed
   * - ``fft_car_valid``
     - in
     - 1
     - carrier strobe
   * - ``fft_car_first``, ``fft_car_last``
     - in
     - 1
     - carrier k = 0 and the last carrier of a symbol
   * - ``ctx_load``
     - in
     - 1
     - pulse, loads ``ctx_int_offset`` and ``ctx_sp_phase``
   * - ``ctx_int_offset``
     - in
     - 8
     - integer offset of a loaded context, signed
   * - ``ctx_sp_phase``
     - in
     - 2
     - scattered-pilot phase of the next symbol in a loaded context
   * - ``resume_valid``
     - in
     - 1
     - pulse at a resume
   * - ``resume_symbols``
     - in
     - 16
     - symbols skipped during the off time
   * - ``context_drop``
     - in
     - 1
     - pulse, restarts every measurement
   * - ``dop_valid``
     - in
     - 1
     - Doppler pair from the time filter
   * - ``dop_new_i``, ``dop_new_q``, ``dop_old_i``, ``dop_old_q``
     - in
     - 14
     - new pilot estimate and last pilot, signed
   * - ``cp_valid``
     - out
     - 1
     - carrier strobe
   * - ``cp_i``, ``cp_q``
     - out
     - 17
     - carrier y, unchanged
   * - ``cp_k``
     - out
     - 12
     - carrier index k
   * - ``cp_first``, ``cp_last``
     - out
     - 1
     - first and last carrier of the symbol
   * - ``cp_cpilot``, ``cp_spilot``, ``cp_tps``
     - out
     - 1
     - continual pilot, scattered pilot, TPS carrier
   * - ``cp_prbs``
     - out
     - 1
     - pilot reference bit w_k
   * - ``int_valid``
     - out
     - 1
     - pulse, ``int_offset`` is a correction to apply
   * - ``int_offset``
     - out
     - 8
     - integer offset found at the last decision, signed carriers
   * - ``doppler_class``
     - out
     - 2
     - Doppler class used by the time filter
   * - ``sp_phase``
     - out
     - 2
     - scattered-pilot phase of the current symbol
   * - ``symbols_received``
     - out
     - 16
     - count of ``fft_car_last``, wraps

sce_time_filter
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mode_4k``
     - in
     - 1
     - 4K mode
   * - ``doppler_class``
     - in
     - 2
     - class from ``sce_cpilot``
   * - ``state_invalidate``
     - in
     - 1
     - pulse, starts an invalidate pass; the top gives the sequencer's pulse or
       ``int_valid``
   * - ``win_move_valid``, ``win_move``
     - in
     - 1, 8
     - window move D in samples, signed, positive is a later window
   * - ``symbols_sent``
     - in
     - 16
     - window starts marked so far, from ``sce_lock``
   * - ``symbols_lost``
     - in
     - 16
     - windows started that never come back from the FFT, from ``sce_sequencer``
   * - ``symbols_unmarked``
     - in
     - 16
     - symbols that came back from windows started before the core reset, from ``sce_sequencer``
   * - ``resume_valid``, ``resume_symbols``
     - in
     - 1, 16
     - resume pulse and symbols skipped
   * - ``cp_*``
     - in
     -
     - carrier stream from ``sce_cpilot``
   * - ``dop_valid``, ``dop_new_*``, ``dop_old_*``
     - out
     - 1, 14
     - Doppler pair of a continual pilot
   * - ``tf_valid``, ``tf_i``, ``tf_q``, ``tf_k``, ``tf_first``, ``tf_last``, ``tf_tps``
     - out
     -
     - every carrier, fields unchanged
   * - ``tf_pilot``
     - out
     - 1
     - ``cp_cpilot | cp_spilot``
   * - ``est_valid``
     - out
     - 1
     - estimate of carrier k = 3p, in the cycle of its ``tf_valid``
   * - ``est_i``, ``est_q``
     - out
     - 14
     - updated estimate E', signed
   * - ``est_ok``
     - out
     - 1
     - age' is not 255
   * - ``busy``
     - out
     - 1
     - a carrier is in flight or an invalidate pass is running

Every output except ``busy`` is registered, and ``busy`` is an OR of flops.
Data outputs hold their last value while their strobe is low.

Timing
------

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``fft_car_valid`` at the port
     - 0
   * - input register loaded
     - end of 0
   * - ``cp_valid`` with every ``cp_*`` field
     - 2
   * - ``tf_valid``, ``est_valid`` and ``dop_valid`` of the same carrier
     - 13 (11 after ``cp_valid``)
   * - ``int_valid`` and new ``int_offset``, ``sp_phase`` of the next symbol
     - 6 and 5 after the last carrier's ``fft_car_valid``

The delay of 11 cycles from ``cp_valid`` to ``dop_valid`` is fixed.
``sce_cpilot`` delays its own end-of-symbol marker by the same amount to find
the last Doppler pair of a symbol, so the two units must keep it equal.

Carrier numbering and tables
----------------------------

``cp_k`` counts carriers from 0 at ``fft_car_first``. ``cp_first`` and
``cp_last`` repeat the port flags.

After reset ``sce_cpilot`` takes no carrier until one comes with
``fft_car_first``. The FFT engine goes on returning the symbol under way
through a core reset, and the rest of that symbol gives no ``cp_valid``, is not
counted in ``symbols_received`` and changes no measurement. The engine also
returns whole the windows that it holds at the reset, and it completes an open
one with the samples that the block sends after the release. Those symbols come
with ``fft_car_first`` and are taken like any other, and the sequencer counts
them in ``symbols_unmarked`` (*Sleep and resume*, Sleep entry).

The continual pilots of 2K are those of EN 300 744, section 4.5.3:

   0 48 54 87 141 156 192 201 255 279 282 333 432 450 483 525 531 618 636
   714 759 765 780 804 873 888 918 939 942 969 984 1050 1101 1107 1110 1137
   1140 1146 1206 1269 1323 1377 1491 1683 1704

The TPS carriers of 2K are those of the same section:

   34 50 209 346 413 569 595 688 790 901 1073 1219 1262 1286 1469 1594 1687

In 4K (the 4K annex of EN 300 744) the continual pilots are the 2K list
followed by every entry of the 2K list except 0 plus 1704 (89 carriers, the
last being 3408). The TPS carriers are the 2K list followed by the 2K list
plus 1704 (34 carriers). In both modes a carrier k above 1704 is therefore
looked up in the 2K list as k - 1704.

``cp_prbs`` is w_k of the pilot sequence of EN 300 744, section 4.5.2. An
11-bit register r[10:0] is set to all ones at k = 0. The bit of carrier k is
r[0], after which r becomes {r[0] ^ r[2], r[10:1]}. The sequence starts
``11111111111000000000110000000111100000``.

``cp_spilot`` is 1 when the scattered-pilot phase is known and
k mod 12 = 3 * ``sp_phase``. Until the first phase decision after reset or
``context_drop`` it is 0 on every carrier.

Carrier power
-------------

The integer-offset search and the phase detection use the same power figure:
a = floor(y_i / 64) and b = floor(y_q / 64), both 11-bit signed, and
pw = floor((a^2 + b^2) / 64), 16 bits unsigned (at most 32768).

Integer-offset search
---------------------

For each candidate shift s = -8..+8 the unit sums the power at the continual
pilot positions moved by s:

   A(s) = sum of pw(c + s) over the continual pilots c with 0 <= c + s <= Kmax

Each sum is exact in 22 bits. At the end of a complete symbol (one whose last
carrier has k = Kmax) the best shift is the s with the largest A(s). The
candidates are compared in the order s = 1, 2, ..., 8, -8, -7, ..., 0. A later
candidate replaces the best if its sum is larger, and s = 0 also replaces it on
an equal sum, so equal sums favour 0 and otherwise the earlier candidate.

The decision then follows a holdoff counter H, which is 0 after reset:

- H > 0: H decreases by 1 and nothing else changes.
- H = 0: ``int_offset`` takes the best s. If s is not 0, ``int_valid`` pulses
  and H becomes 3.

H also decreases at the end of a symbol that is not complete, which makes no
decision. The holdoff skips the symbols already in the sample path and the FFT
when the rotator applies a correction. A positive offset means that the pilots
were found at higher k. The rotator adds ``int_offset`` carriers to its
frequency word at each pulse, so the residual reported after the correction
is 0. Each pulse also clears the channel state (Invalidate pass). The
correlator gives no fractional report for the window that spans the step
(*Timing recovery*, Report timing).

Scattered-pilot phase
---------------------

Four sums collect pw over the carriers with k mod 3 = 0 that are not
continual pilots, sum j taking the carriers with k mod 12 = 3j (24 bits each).
At the end of a complete symbol the detected phase d is the j of the largest
sum, the lowest j winning on equal sums. The phase register then changes as
follows, a miss flag M being 0 after reset:

.. list-table::
   :header-rows: 1

   * - Condition
     - ``sp_phase`` for the next symbol
     - Known, M
   * - phase not known
     - d + 1
     - 1, 0
   * - d = ``sp_phase``
     - ``sp_phase`` + 1
     - 1, 0
   * - d differs and M = 0
     - ``sp_phase`` + 1
     - 1, 1
   * - d differs and M = 1
     - d + 1
     - 1, 0

At the end of a symbol that is not complete the phase advances by 1 if known
and M is unchanged. Additions are modulo 4. ``resume_valid`` adds
``resume_symbols`` modulo 4. ``ctx_load`` sets ``sp_phase`` to
``ctx_sp_phase``, marks the phase known and clears M.

Doppler class
-------------

For each pair on ``dop_*`` the unit adds

   num += new_i * old_i + new_q * old_q
   den += new_i^2 + new_q^2

exactly, in 35-bit signed sums that restart with every symbol. When the pairs
of a symbol are complete the class is

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
     - Filter shift s
   * - 0
     - 16 num > 15 den
     - 3
   * - 1
     - otherwise 4 num > 3 den
     - 2
   * - 2
     - otherwise 2 num > den
     - 1
   * - 3
     - otherwise
     - 0

A symbol without pairs (den = 0) repeats the result of the symbol before
it. The class measured over symbol n is put on
``doppler_class`` in the cycle in which the first carrier of symbol n + 2
leaves on ``cp_valid``, and the time filter takes it for the whole of that
symbol. The extra symbol keeps the rule independent of the gap between
symbols. After reset and ``context_drop`` every class is 0.

Other controls
--------------

``symbols_received`` counts the carriers with ``fft_car_last`` that the unit
takes. ``ctx_load`` loads ``int_offset`` from ``ctx_int_offset`` without a
pulse. ``context_drop`` sets ``int_offset``, H, M and every Doppler class to 0
and marks the phase unknown. A control pulse takes effect in the cycle after
it. When pulses meet in one cycle, ``context_drop`` wins over ``ctx_load``,
which wins over ``resume_valid``, and each of them wins over the end-of-symbol
update of the state it changes.

Time filter
-----------

State word
~~~~~~~~~~

Pilot-bearing carrier p = k / 3 has a 64-bit word in bank b = p mod 3 at
address a = p div 3. Bank b is the pair ``u_state_mem{b}`` (low word) and
``u_state_mem{b+3}`` (high word), written together with every byte enabled.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - low
     - 13:0
     - E_i, estimate, signed
   * - low
     - 27:14
     - E_q
   * - low
     - 31:28
     - age[3:0]
   * - high
     - 13:0
     - P_i, last pilot, signed
   * - high
     - 27:14
     - P_q
   * - high
     - 31:28
     - age[7:4]

The age counts symbols since the last pilot and saturates at 254. The value
255 means that the word holds no valid estimate, and such a word has E and P
equal to 0.

Pilot normalisation
~~~~~~~~~~~~~~~~~~~

A pilot carries 4/3 (1 - 2 w_k), so the channel at a pilot is

   h = (w_k ? -y : y)    (18 bits)
   Hp = round(3 h / 2^5) (per component, at most 6144 in magnitude)

so a unit channel gives an estimate of 1/8 of the FFT's data amplitude on the
14-bit scale.

Window-move ramp
~~~~~~~~~~~~~~~~

When the FFT window moves by D samples, the state of carrier k is turned by
exp(+j 2 pi (k - Kmax/2) D / N) in the pass of the first symbol transformed
with the new window. The move arrives with ``win_move_valid`` in the cycle of
the marker that starts the moved window, when ``symbols_sent`` already counts
that marker. Not every window comes back from the FFT. The sequencer counts
in ``symbols_lost`` each window that the FFT engine abandons and each window
that a sleep cuts (*Sleep and resume*, Sleep entry). ``symbols_sent`` counts
only the windows started since the core reset, and the sequencer counts in
``symbols_unmarked`` the symbols that came back from windows started before it.
The move is queued with the tag ``symbols_sent + symbols_unmarked -
symbols_lost - 1``, the number of earlier windows that come back. The time
filter numbers the symbols whose first carrier it receives from 0 after reset.
The FFT returns the windows that it completes in the order of their starts, so
the move is applied in the pass of the symbol whose number equals the tag. A
second move before that symbol replaces the queued one.

The windows from before a core reset have come back when the first move
arrives. After the reset the detector searches, and it needs four peak
decisions, one per symbol, to lock and two more in the locked state to report
a move, while the FFT returns such a window within one symbol plus its own
latency.

``symbols_lost`` counts an abandoned window one cycle after the start that
abandons it. The start of a moved window never abandons one, because the lock
detector reports moves only in the locked state, where the window before is
complete, so the count is up to date when the move arrives.

The phase is kept in units of 2^-16 turn. With c = 2^16 / N (32 in 2K, 16 in
4K) and Kmax / 2 * c = 27264 in both modes, carrier k = 3p has the phase

   phi(p) = (3 c p - 27264) D mod 2^16

It is built exactly by an accumulator that starts at -27264 D at p = 0 and
adds 3 c D (96 D or 48 D) for each pilot-bearing carrier. In a pass without a
move D is 0, so phi is 0 and the rotation leaves E and P unchanged.

The sine table has 257 entries, T(i) = floor(16384 sin(pi i / 512) + 0.5) for
i = 0..256, so T(0) = 0 and T(256) = 16384. The phase is reduced to
x = floor((phi + 32) / 64) mod 1024, with quadrant q = x[9:8] and j = x[7:0]:

.. list-table::
   :header-rows: 1

   * - q
     - C (cosine)
     - S (sine)
   * - 0
     - T(256 - j)
     - T(j)
   * - 1
     - -T(j)
     - T(256 - j)
   * - 2
     - -T(256 - j)
     - -T(j)
   * - 3
     - T(j)
     - -T(256 - j)

E and P are turned alike. For E:

   E_r,i = sat14(round((E_i C - E_q S) / 2^14))
   E_r,q = sat14(round((E_i S + E_q C) / 2^14))

Every pilot-bearing carrier goes through the rotation. With phi = 0, C = 16384
and S = 0 give E_r = E exactly.

Update
~~~~~~

Each pass reads the word of every pilot-bearing carrier, turns E and P into
E_r and P_r, and writes back E', P' and age'. The carrier is a pilot when
``cp_cpilot`` or ``cp_spilot`` is 1. With the class c of the pass and
s = 3 - c:

At a pilot:

- If age = 255: E' = Hp.
- Otherwise T = Hp when c >= 2, else T = round((Hp + P_r) / 2), and
  E' = E_r + round((T - E_r) / 2^s), with E' = T when s = 0.
- P' = Hp and age' = 0.

At any other pilot-bearing carrier:

- E' = E_r and P' = P_r.
- age' = 255 if age = 255, else min(age + 1 + bias, 254).

The bias is min(``resume_symbols``, 255) during the first pass that starts
after ``resume_valid`` and 0 otherwise. A later ``resume_valid`` before that
pass replaces the value. No sum overflows, because E' lies between E_r and T.

Each pass is one symbol, from one ``cp_first`` to the next. The class, the
move D and the bias are taken at the pass's first carrier.

Outputs
~~~~~~~

Every carrier leaves on ``tf_*`` 11 cycles after its ``cp_valid``. A
pilot-bearing carrier also raises ``est_valid`` in the same cycle with E' on
``est_i``/``est_q`` and ``est_ok`` = (age' != 255). A continual pilot whose
word was valid (age < 255) also raises ``dop_valid`` in the same cycle with
``dop_new`` = Hp and ``dop_old`` = P_r.

Invalidate pass
~~~~~~~~~~~~~~~

After reset, and in the cycle after every ``state_invalidate`` or
``int_valid`` (also while CONTROL.run = 0), the unit writes the word
{age = 255, E = 0, P = 0} (both words 0xF0000000) to addresses 0 to 511 of all six
macros, one address per cycle, which takes 512 cycles. A pulse during a pass
restarts it at address 0. Carriers keep flowing during a pass. A carrier that
is in flight at any time during a pass reads and writes nothing and leaves
with E' = 0, age' = 255, ``est_ok`` = 0 and no Doppler pair.

Memory access
~~~~~~~~~~~~~

A pilot-bearing carrier reads its bank in cycle 1 after its ``cp_valid`` and
writes it in cycle 11. The macros give read data after the falling edge, so
each macro's data are taken by capture flops at its pins at the next rising
edge, and one bank multiplexer follows them. Two pilot-bearing carriers of one
bank are at least 16 cycles apart (p = 567 and the next symbol's p = 0 in 2K),
which is more than the 10 cycles between read and write, so a read never meets
a write on one macro and a word is never read before its previous write.

Limits
~~~~~~

The units assume complete symbols in carrier order. After a symbol that
ends before Kmax, a carrier of the next symbol can read the bank that the cut
symbol's last pilot-bearing carrier writes in the same cycle. The write is
then kept and that one read returns no valid data. The search, phase and
Doppler measurements need the FFT output to use the upper
bits of its 17-bit range, because pw drops the six lowest bits.
