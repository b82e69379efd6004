L20: buffers at the far input pins
==================================

Release 1.0 (layout L19, run S6) failed one item of the hand-off check. At ss_100C_1v60 the top that
reads the block from its LEF and Liberty view found the hold slack of ``fft_car_i[14]`` 18.2 ps
above the flat timing's, over the check's 10 ps. Layout L20 is L19 with a buffer beside every input
pin whose net runs far, and the check passes on its views.

Cause
-----

The FFT carrier pins lie on the north edge, above the carrier path's inputs. In L19 the net of
``fft_car_i[14]`` ran 437 um from its pin to an antenna buffer and a diode, with 0.0717 pF. The
Liberty view holds such a net as one pin capacitance, with the wire's delay inside the hold arc.
The chip's driving cell (buf_4 in the hand-off SDC) then sees a lumped load at the top, while flat
timing sees the wire's resistance as well. At ss the driver's delay read 0.2235 ns at the top and
0.2355 ns flat. The other 6 ps of the deviation were not broken down further. Twenty-nine
inputs, 28 of the FFT carrier port and ``rst_core_n``, had nets longer than 100 um. The check had
already written each view in a session of its own corner and from constraints without the input
driving cell, so neither of those was the cause.

Fix
---

The ECO stage now puts a buf_4 beside every input pin whose net reaches a gate more than 100 um
away, moves every load of the port's net to the buffer and reroutes both nets (commit 71fa33c). The
round checks antennas after its detailed route; none needed a diode. The long wire now lies behind
the buffer, inside the view's arcs, and the pin's capacitance is the buffer's input and a few
microns of wire. Clock ports keep their trunks.

Results
-------

L19 is the release run S6. L20 is the release candidate S9 (clean checkout of 71fa33c, ``make
signoff SIGNOFF_FLAGS=--record``). The hand-off check's deviations are the top's port slack less the
flat timing's, over the FFT carrier port.

.. list-table::
   :header-rows: 1

   * - Figure
     - L19 (S6)
     - L20 (S9)
   * - Hand-off check
     - 93 passed, 2 failed
     - 94 passed, 0 failed
   * - FFT carrier hold at ss, top above flat, worst
     - 18.2 ps (``fft_car_i[14]``)
     - none above, closest 0.9 ps below (``fft_car_last``)
   * - FFT carrier setup at ss, top above flat, worst
     - 2.2 ps (``fft_car_q[6]``)
     - 2.4 ps (``fft_car_q[6]``)
   * - FFT carrier hold at tt, top above flat, worst
     - 9.3 ps (``fft_car_i[14]``)
     - none above, closest 0.4 ps below (``fft_car_q[8]``)
   * - ``fft_car_i[14]`` input capacitance in the ss view
     - 0.0717 pF
     - 0.0047 pF
   * - Setup / hold (sign-off)
     - +1.033 / +0.147 ns
     - +1.033 / +0.147 ns
   * - Cell area
     - 637,247 um2
     - 637,465 um2
   * - DRC, router and deck
     - 0
     - 0

Over every port group and corner of S9 the top's slack lies at most 3.9 ps above the flat timing's
(``scan_in[7]``, setup at ss). The sign-off gave SIGNOFF PASS on L20 (S9, 28 checks) and the
project's own checks passed on it. S9 took 80 minutes from the empty build folder to the end of
the hand-off check.

The route stage is that of L19, so its global route keeps the 28 gcells one wire over the adjusted
capacity. The ECO's incremental global route of the 58 nets it touched reports no congestion figure
of its own, and none was read.
