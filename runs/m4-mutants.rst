M4: the survivors of the gated RTL
==================================

The sign-off's mutant check on the RTL with the register gates of release 1.2 (run ci_l21, ``signoff
run signoff/baradero_sce.toml --only mutants``) left five survivors of the locked bench. Their line
numbers match ``rtl/`` as last changed in commit 5c2a05b. Two now have a unit bench that kills them,
one has a proof, one was already proved, and one stays excluded by the interface.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Mutant
     - Change
     - Answer
   * - 2 (all)
     - ``sce_sequencer``: ``state_invalidate`` never reset
     - proved, as mutant 3 of S4 (record M2). The register is still loaded with
       ``invalidate_event`` in every cycle of an ungated block, which the proof copies, and
       ``prove.py 3`` passes on the current RTL and fails with ``--bad``.
   * - 23 (all)
     - ``sce_gi_corr``: bit 6 of the CORDIC angle inverted at ``cfo_frac``
     - killed by ``make unit-angle``
   * - 94 (control)
     - ``sce_cpilot``: the gate of shift sum 11 loses ``sum_valid``, so it never opens
     - killed by ``make unit-offset``
   * - 103 (control)
     - ``sce_gi_corr``: ``valid_9`` held at 1 as the load condition of the peak block
     - proved unread with the gate modeled, ``prove.py l21-103``
   * - 106 (control)
     - ``sce_cpilot``: ``cp_valid && cp_last`` inverted for ``eval_parity``
     - excluded by the FFT interface rule, as in records M2 and M3

Why 23 and 94 survived
----------------------

The following is reasoned from the RTL and the case descriptions, not traced in a run. Mutant 23
moves ``cfo_frac`` by 64 units of 2^-16 carrier spacing. The rotator takes it in after a rounding
shift by 4 (2K) or 5 (4K), so each report moves the frequency word by 4 or 2 units, which the closed
loop corrects with its next report and which the bench's frequency tolerance covers. Mutant 94
leaves shift sum 11 at zero, so an offset of +3 carriers is never chosen. The ``acq_2k`` case has
+3.3 carriers, so with the mutant another shift wins first, and the residual offset is then found by
a later decision. No bench run compares these values directly, and the bench is locked.

Unit benches
------------

``gi_corr_angle_tb`` drives ``sce_gi_corr`` alone with random symbols that carry a cyclic prefix,
each turned so that its guard correlation has a set angle. ``tests/units/gi_corr_angle.py`` computes
the window sums, metric, passes, thresholds and CORDIC from *Timing recovery* and compares every
``peak_valid`` and ``cfo_frac_valid`` bit for bit, with the sample at which it appears.
``cpilot_offset_tb`` drives ``sce_cpilot`` from reset with one symbol of the model's transmitter,
moved by each shift from -8 to +8, and compares ``int_offset``, the ``int_valid`` pulses and
``sp_phase`` with ``model.carrier_path``. Both build in Verilator with the kit's cell models, as the
bench does. ``make unit-tests-fault`` applies each mutant to a copy of ``rtl/`` under
``build/units/`` and expects its bench to fail::

    $ make -f Makefile -f scripts/unit_tests.mk unit-tests unit-tests-fault
    pass  2K G code 0: 23 peaks and 23 angles equal to the reference, bit for bit and at their sample
    pass  4K G code 2: 11 peaks and 11 angles equal to the reference, bit for bit and at their sample
    6 passed, 0 failed
    pass  2K shift +3: int_offset +3, 1 int_valid pulses, sp_phase 1 as the model
    36 passed, 0 failed
    pass  unit-angle with mutant 23: FAIL  2K G code 0: 46 reports seen, 46 expected, first difference: expected CFO at sample 2119: 10903, seen CFO at sample 2119: 10967
    pass  unit-offset with mutant 94: FAIL  2K shift +3: expected int_offset +3, 1 int_valid pulses, sp_phase 1, seen int_offset +0, 0 int_valid pulses, sp_phase 1

With mutant 94 the 4K symbol at +3 also fails (+6 is chosen). The two targets took 32 s together on
two cores, most of it in the four model builds. The reference angles lay within 220 (2K) and 102
(4K) units of the set angles, in all four quadrants.

Proof of 103
------------

The peak block is clocked by ``u_peak_gate``, whose enable is ``valid_9`` and whose test enable is
``test_mode | !rst_n``. The gate's latch takes both in the low phase before an edge, when they are
steady, so the block loads at an edge exactly when ``valid_9 | gates_open`` is high in that cycle.
The proof clocks the block and a copy on ``clk`` under that condition, drops ``valid_9`` from the
copy's own condition, and asserts that all twelve registers of the copy equal the block's in every
cycle, from any state in which they are equal. The other gates are open as in the earlier proofs. It
passes in 2 s with ``test_mode`` at 0. With ``test_mode`` free (``--bad``) it fails at step 1, also
in 2 s. All four proofs took 9 s, and 10 s with ``--bad``. A first version of ``--bad`` started
from reset and took 23 minutes to find its trace, because the block's registers change only after a
considered block end, so it was not kept.

Open items
----------

- ``scripts/unit_tests.mk`` is not yet included by the Makefile, and ``make ci`` does not run its
  targets, because this job could not edit either. Until then they run as shown above.
- The sign-off command still counts 2, 103 and 106 as survivors, because its own proof leaves
  ``test_mode`` and every input free. 23 and 94 will count as caught only where the sign-off runs
  these benches, which it does not. No new sign-off mutant run was made.
- The angle bench drives one sample every four cycles only, the fastest rate that *Timing recovery*
  allows. Neither bench was run in the four-state simulator or on a netlist.
- The proof of 103 rests on the cycle-level model of the gate stated above, and not on the cell's
  latch. A model with the latch in both clock phases was not tried.
