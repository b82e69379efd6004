Frequency interpolator and equalizer
====================================

The last two units of the carrier path turn the per-symbol pilot estimates
into a channel value for every carrier and hand the equalized carriers to
the demapper. ``sce_freq_interp`` takes the carrier stream ``tf_*`` and the
estimate stream ``est_*`` from the time filter, interpolates the channel
between the pilot-bearing carriers (k = 3p) with a polyphase filter of
``TAPS`` taps, and delays each carrier until its channel value is ready.
``sce_equalizer`` forms y·conj(H) and abs(H)^2 and rounds both to the
demapper format. ``TAPS`` is the top-level parameter ``INTERP_TAPS``
(4 planned, 2 to 6 accepted).

Both units run on the gated core clock ``clk`` with the core reset
``rst_n``. Every flop is reset asynchronously to zero. Both streams carry
at most one item in any four consecutive cycles, and so does the output
of each unit.

Symbol sizes
------------

=======  ======  ======  ===============================
Mode     Kmax    Pmax    Pilot-bearing carriers
=======  ======  ======  ===============================
2K       1704    568     k = 3p, p = 0 to 568 (569)
4K       3408    1136    k = 3p, p = 0 to 1136 (1137)
=======  ======  ======  ===============================

E(p) below is the estimate that the time filter issues for carrier 3p of
the current symbol, and K = Kmax + 1 is the number of carriers.

Ports
-----

``sce_freq_interp``

==============  ======  =====  =====================================================
Port            Dir     Bits   Function
==============  ======  =====  =====================================================
``mode_4k``     in      1      1 selects 4K (Kmax = 3408), 0 selects 2K
``tf_valid``    in      1      carrier pulse
``tf_i/q``      in      17     carrier value y, signed
``tf_k``        in      12     carrier index (not used, the unit counts carriers)
``tf_first``    in      1      carrier k = 0
``tf_last``     in      1      carrier k = Kmax (not used)
``tf_pilot``    in      1      continual or scattered pilot
``tf_tps``      in      1      TPS carrier
``est_valid``   in      1      estimate pulse, one for every k = 3p, in order
``est_i/q``     in      14     estimate E(p), signed
``est_ok``      in      1      1 when the estimate is valid (age below 255)
``fi_valid``    out     1      carrier pulse
``fi_y_i/q``    out     17     tf_i/q of the carrier, unchanged
``fi_h_i/q``    out     14     interpolated channel H(k), signed
``fi_first``    out     1      tf_first of the carrier
``fi_pilot``    out     1      tf_pilot of the carrier
``fi_tps``      out     1      tf_tps of the carrier
``fi_h_ok``     out     1      H(k) rests on valid estimates only
``busy``        out     1      a carrier or estimate is held, or the equalizer
                               is still working on the last carrier
==============  ======  =====  =====================================================

All ``fi_*`` outputs are registers. They change only with ``fi_valid`` and
hold their values until the next carrier.

``sce_equalizer``

===============  ======  =====  ===============================================
Port             Dir     Bits   Function
===============  ======  =====  ===============================================
``fi_*``         in             as above
``dmp_valid``    out     1      carrier pulse
``dmp_yh_i/q``   out     15     y·conj(H), signed
``dmp_h2``       out     15     abs(H)^2, unsigned
``dmp_first``    out     1      fi_first, asserted for k = 0
``dmp_pilot``    out     1      fi_pilot
``dmp_tps``      out     1      fi_tps
===============  ======  =====  ===============================================

All ``dmp_*`` outputs are registers. ``dmp_valid`` is high for exactly one
cycle per carrier, and the other outputs hold their values between
carriers.

Interpolation
-------------

Carrier k = 3p + r (r = 0, 1, 2) takes its channel from TAPS consecutive
estimates E(s) to E(s + TAPS - 1). Away from the band edges these are the
TAPS pilot-bearing carriers nearest to k. With h = floor((TAPS - 1) / 2),
the first tap is

.. code-block:: text

   s0 = p - h          for r = 0 and r = 1
   s0 = p - h + 1      for r = 2 and odd TAPS
   s0 = p - h          for r = 2 and even TAPS
   s  = min(max(s0, 0), Pmax - TAPS + 1)

The clamp keeps the taps inside the band, so no estimate outside
0 to Pmax is ever read. The position of the carrier within its taps,
in thirds of the pilot spacing, is u = k - 3s, which lies between 0 and
3·TAPS - 3. The channel is

.. code-block:: text

   acc     = sum over j = 0 .. TAPS-1 of c(TAPS, u, j) · E(s + j)     (I and Q alike)
   H(k)    = sat14((acc + 2048) >>> 12)

where sat14 clips to -8192 and 8191. The accumulator is 28 bits wide and
cannot overflow for any input. H(k) can differ from the nearest estimate
by more than the estimates differ among themselves, because the outer
coefficients are negative, and such an overshoot is clipped.

Coefficients
~~~~~~~~~~~~

The coefficients are 14-bit signed values with 4096 standing for 1.0. For
u = 3m (the carrier is itself pilot-bearing, at tap m) the set is
c(m) = 4096 and zero elsewhere, so H(3p) = E(p) exactly. The other sets
are the Lagrange weights of the carrier position on the tap grid,
quantized so that every set sums to exactly 4096:

.. code-block:: text

   L(j)   = product over i /= j of (u/3 - i) / (j - i)
   j*     = floor((u + 1) / 3)                       nearest tap
   c(j)   = floor(4096 · L(j) + 1/2)                 for j /= j*
   c(j*)  = 4096 - sum of the other c(j)

A flat channel is therefore reproduced exactly, and so is a channel
H(k) = a + b·k with integer a and b and an abs(b) below 200, because the
rounding absorbs the small error of the quantized weights. The tables below are the values that the RTL
uses. "Interior" marks the two sets that every carrier away from the
edges uses, and the edge sets are listed with the single carrier that
uses each (Kmax - 1 and Kmax - 2 are the carriers K - 2 and K - 3).

TAPS = 2

=  ====  ====  ===============
u  c0    c1    Used by
=  ====  ====  ===============
1  2731  1365  interior, r = 1
2  1365  2731  interior, r = 2
=  ====  ====  ===============

TAPS = 3

=  ====  ====  ====  ===============================
u  c0    c1    c2    Used by
=  ====  ====  ====  ===============================
1  2275  2276  -455  k = 1
2   910  3641  -455  interior, r = 2
4  -455  3641   910  interior, r = 1
5  -455  2276  2275  k = Kmax - 1
=  ====  ====  ====  ===============================

TAPS = 4

=  ====  =====  =====  ====  ===============
u  c0    c1     c2     c3    Used by
=  ====  =====  =====  ====  ===============
1  2023   3034  -1214   253  k = 1
2   708   4248  -1062   202  k = 2
4  -253   3034   1517  -202  interior, r = 1
5  -202   1517   3034  -253  interior, r = 2
7   202  -1062   4248   708  k = Kmax - 2
8   253  -1214   3034  2023  k = Kmax - 1
=  ====  =====  =====  ====  ===============

TAPS = 5

==  ====  ====  =====  ====  ====  ===============
u   c0    c1    c2     c3    c4    Used by
==  ====  ====  =====  ====  ====  ===============
 1  1855  3708  -2225   927  -169  k = 1
 2   590  4720  -1770   674  -118  k = 2
 4  -169  2697   2023  -539    84  k = 4
 5  -118  1180   3540  -590    84  interior, r = 2
 7    84  -590   3540  1180  -118  interior, r = 1
 8    84  -539   2023  2697  -169  k = Kmax - 4
10  -118   674  -1770  4720   590  k = Kmax - 2
11  -169   927  -2225  3708  1855  k = Kmax - 1
==  ====  ====  =====  ====  ====  ===============

TAPS = 6

==  ====  ====  =====  =====  ====  ====  ===============
u   c0    c1    c2     c3     c4    c5    Used by
==  ====  ====  =====  =====  ====  ====  ===============
 1  1731  4326  -3461   2163  -787   124  k = 1
 2   511  5112  -2556   1461  -511    79  k = 2
 4  -124  2473   2472   -989   309   -45  k = 4
 5   -79   983   3933   -983   281   -39  k = 5
 7    45  -393   3147   1573  -315    39  interior, r = 1
 8    39  -315   1573   3147  -393    45  interior, r = 2
10   -39   281   -983   3933   983   -79  k = Kmax - 5
11   -45   309   -989   2472  2473  -124  k = Kmax - 4
13    79  -511   1461  -2556  5112   511  k = Kmax - 2
14   124  -787   2163  -3461  4326  1731  k = Kmax - 1
==  ====  ====  =====  =====  ====  ====  ===============

Invalid estimates
~~~~~~~~~~~~~~~~~

An estimate that arrives with ``est_ok`` = 0 is stored as zero on both
rails, so a state word that was never written cannot carry an unknown
value into the datapath. H(k) is computed with that zero in the sum.
``fi_h_ok`` is 1 when every tap with a non-zero coefficient was valid:
for r = 0 this is the single tap E(p), and for r = 1 and r = 2 it is all
TAPS taps. The equalizer turns a carrier with ``fi_h_ok`` = 0 into an
erasure (see below). Erasures are expected only in the first symbols
after a reset, a state invalidation or an integer-offset decision, until
every estimate has been updated once.

Order, buffers and latency
--------------------------

Carriers leave in the order in which they arrive, each with its own
channel value. A carrier waits in the carrier buffer until the last
estimate of its taps, E(s + TAPS - 1), has arrived. The unit starts
(issues) the interpolation of the oldest waiting carrier in the first
cycle in which all of the following hold:

* its ``tf_valid`` was in an earlier cycle,
* the ``est_valid`` of E(s + TAPS - 1) was in an earlier cycle,
* the previous carrier was issued at least four cycles earlier.

``fi_valid`` of that carrier follows the issue cycle I by a fixed delay:

=====  ================  ======================
TAPS   Multipliers       ``fi_valid`` in cycle
=====  ================  ======================
2      2                 I + 6
3      2                 I + 7
4      2                 I + 8
5      4                 I + 7
6      4                 I + 7
=====  ================  ======================

The taps are multiplied in groups over the four-cycle carrier slot, one
tap per rail and cycle up to four taps and two taps per rail and cycle
for five and six. At the start of every symbol, carriers 0 and 1 need
E(TAPS - 1), which arrives with carrier 3·TAPS - 3, so the stream leaves
about 3·TAPS - 3 carriers behind its input. While the input runs at one
carrier every four cycles the output runs at the same rate and the delay
stays constant through the symbol and across symbol boundaries.

The carrier buffer holds 3·TAPS + 3 carriers (y, first, pilot, tps) and
the estimate buffer 2·TAPS + 2 estimates. Neither buffer can stall its
input, and both are sized for streams in which carriers arrive at most
once every four cycles and E(p) arrives after carrier 3p - 1 and no more
than 12 cycles after carrier 3p.

The unit counts carriers itself from zero and wraps after Kmax, and it
takes exactly Pmax + 1 estimates per symbol. Symbols must therefore arrive
whole, as the time filter delivers them, and a broken symbol is only
cleared by the core reset. ``tf_first`` and ``tf_last`` are carried or
ignored, not checked.

Equalizer
---------

With y the carrier value (17 bits) and H the interpolated channel
(14 bits), the equalizer computes

.. code-block:: text

   p_i   = y_i·H_i + y_q·H_q                          (32 bits)
   p_q   = y_q·H_i - y_i·H_q                          (32 bits)
   p_h   = H_i·H_i + H_q·H_q                          (28 bits, unsigned)

   dmp_yh_i = sat15((p_i + 2^14) >>> 15)              -16384 to 16383
   dmp_yh_q = sat15((p_q + 2^14) >>> 15)
   dmp_h2   = min((p_h + 2^11) >> 12, 32767)          0 to 32767

When ``fi_h_ok`` = 0 all three outputs are zero, which the demapper reads
as an erasure. ``dmp_first``, ``dmp_pilot`` and ``dmp_tps`` copy the
carrier's flags.

The scaling makes H = 4096 the unit channel. A flat channel of H = 4096
gives ``dmp_yh`` = round(y / 8) and ``dmp_h2`` = 4096. A real channel of
up to 8191, twice the unit, leaves every 17-bit carrier inside the range
of ``dmp_yh``. The ratio dmp_yh / dmp_h2 equals y / (8·H), which is the
constellation point when H is kept at one eighth of the carrier scale.
``dmp_h2`` saturates only for H = -8192 - 8192j.

The equalizer shares two 17 x 14 bit multipliers over three cycles (the
two products of p_i, then those of p_q, then the squares) and relies on
the four-cycle carrier spacing for this. ``dmp_valid`` follows ``fi_valid`` by six cycles. It
reads the ``fi_*`` inputs in the cycle of ``fi_valid`` and in the two
cycles after it, while the interpolator holds them.

``busy`` of the interpolator stays high until ``dmp_valid`` of the last
carrier it delivered, so that the carrier path is idle when ``busy`` and
``dmp_valid`` are both low.

Size
----

======================  ======================================
Item                    Size
======================  ======================================
Carrier buffer          (3·TAPS + 3) x 37 bits
Estimate buffer         (2·TAPS + 2) x 29 bits
Interpolator products   2 (TAPS up to 4) or 4 of 14 x 14 bits
Equalizer products      2 of 17 x 14 bits
======================  ======================================
