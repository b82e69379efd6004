M2: the survivors of S4
=======================

Sign-off run S4 left six survivors of the default draw, two over all modules and four in control
logic. Each now has a better test, a proof that the design never reads its change, or an interface
rule that excludes the only stimulus that shows it. One has none of these and stays a miss.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Answer
   * - 18 (all)
     - ``sce_time_filter``: ``table_value[1]`` stuck at 0 in the negated sine-table entry of the
       window-move ramp
     - caught by ``test=window_move``. After the MER check the run acquires again from reset and
       plays the model's ``window_ramp`` carriers into the windows. The windows up to the first move
       must match the model bit for bit. With the mutant, 23 of the 1,705 words of the moved window
       (window 3, +4 samples) differ.
   * - 3 (all)
     - ``sce_sequencer``: ``state_invalidate`` never reset
     - proved: while ``rst_n`` is high the mutant's register equals the original's, given that
       ``cfg_loaded`` is low while ``rst_n`` is low (a register of ``sce_regs`` on the same reset).
       Its one reader, the invalidate pass of ``sce_time_filter``, is held in reset by the same
       ``rst_n``.
   * - 111 (control)
     - ``sce_lock``: ``win_start_next`` never reset
     - proved in the same way, given that ``run`` (``cfg_run`` of ``sce_regs``) is low while
       ``rst_n`` is low. Its readers are the marker and state registers of ``sce_lock`` and the
       FFT-port registers of ``sce_rotator``, all reset by the same ``rst_n``.
   * - 103 (control)
     - ``sce_gi_corr``: ``peak_hi`` inverted when ``resume_valid`` drops a report
     - proved: ``peak_valid``, ``peak_pos``, ``peak_lo``, ``cfo_frac_valid`` and ``cfo_frac`` are
       unchanged in every cycle, and ``peak_hi`` whenever ``peak_valid`` is high. ``sce_lock`` reads
       ``peak_hi`` only under ``peak_valid``.
   * - 106 (control)
     - ``sce_cpilot``: the ``cp_valid && cp_last`` condition inverted for ``eval_parity``
     - excluded by the interface. ``eval_parity`` is read only when the Doppler sums close, 17 cycles
       after ``cp_last``, and the mutant's value differs there only if the next symbol's
       ``cp_first`` came within 15 cycles. *Interface*, *Sample ports* now requires at least 64 core
       cycles from one window's last carrier to the next window's first, and the bench's FFT model
       fails a run that breaks it.
   * - 96 (control)
     - ``sce_gi_corr``: ``pass_has`` stuck at 0
     - **miss**, no test yet (below)

The proofs are made by ``python3 tests/mutants/prove.py``. It copies the unit into the build folder,
adds the mutated register or block beside the original under the suffix ``_mutant``, and proves the
assertions with SymbiYosys (``abc pdr``). The model takes one step per clock edge, with every step in
reset ending in an edge. This holds in functional operation (``test_mode`` = 0), where the unit's
``rst_n`` comes from a reset synchronizer that releases at an edge of the unit's clock after the edge
that sets its first flop. In test mode the raw reset reaches the units, and a pulse between two
edges leaves the mutant's register at its old value. The sign-off's own proof, which leaves
``test_mode`` and every input free, found a difference for mutant 3 in frame 57 (its trace was not
read) and none in its time for 111. With ``--bad`` each proof drops its assumption, or compares ``peak_hi`` in every cycle, and all
three fail::

    $ python3 tests/mutants/prove.py
    mutant 3 (sce_sequencer): PASS, expected PASS
    mutant 103 (sce_gi_corr): PASS, expected PASS
    mutant 111 (sce_lock): PASS, expected PASS
    $ python3 tests/mutants/prove.py --bad
    mutant 3 (sce_sequencer): FAIL, expected FAIL
    mutant 103 (sce_gi_corr): FAIL, expected FAIL
    mutant 111 (sce_lock): FAIL, expected FAIL

The equivalence checker compares every output in every cycle and can hold an input only at a
constant, so it cannot state these claims. On mutant 111 at the pins of ``sce_lock`` it reports
``win_start_next`` as a difference (exit 1), which is the value during a reset that no register
reads. The sign-off command still counts the three as survivors, because its own proof covers
unconstrained inputs and test mode.

The new checks were each seen to fail. The bit-exact window-move check failed on a build of the
bench with mutant 18 applied to a copy of ``sce_time_filter``. The FFT model's gap assertion failed
on a copy of the bench whose ``carriers_2k`` run queues its symbols 6,828 cycles apart (``fft_car_first``
9 to 13 cycles after ``fft_car_last``). All twelve bench runs pass with both checks, ``window_move``
in 5.3 s instead of 2.5 s.

Mutant 96 stays a miss. With ``pass_has`` stuck at 0, a full-search window is reported only if its
last block end is eligible. A window differs from the original only when a history restart
(``burst_start`` at a wake-up) cuts it after some of its block ends were considered, because the
block ends after the restart are not eligible for N + G/4 samples, longer than the rest of the
window. The original then reports the peak from before the sleep. Such a window needs a sleep entered
in full search, with no valid context, and a sample stream that stops after the guard peak of a
window. By reasoning from the RTL, not by a run, the window's report would move a lock in
verification one step on, so the lock after the wake-up would come one symbol earlier than with the
mutant. No run has that stimulus yet. The restart runs sleep after lock and resume in restricted
search, and the ``sleep`` run's sleep after an adc reset does not time the cut.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (before)
     - M2 (after)
   * - mutants caught, all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - survivors proved unread (own proof, still counted by the sign-off)
     - 0
     - 3 (3, 103, 111)
   * - survivors excluded by the interface (still counted)
     - 0
     - 1 (106)
   * - survivors with no test, proof or rule (misses)
     - 6
     - 1 (96)

M2 is ``signoff run signoff/baradero_sce.toml --only mutants -j 2`` on commit 7d4eedf, with the
default seed. Its report:

::

    PASS  mutants      2 of 2 items passed, 882 s
      all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
      control  80 % (at least 70), 16 of 20 caught (3 others proved equivalent)
      note: survivor 3 (all): rtl/sce_sequencer.sv:648: u_sequencer.state_invalidate is never reset
      note: survivor 96 (control): rtl/sce_gi_corr.sv:266: u_gi_corr.pass_has stuck at 0
      note: survivor 103 (control): rtl/sce_gi_corr.sv:622: u_gi_corr.peak_hi inverted in ...
      note: survivor 106 (control): rtl/sce_cpilot.sv:467: 'cp_valid && cp_last' inverted ...
      note: survivor 111 (control): rtl/sce_lock.sv:324: u_lock.win_start_next is never reset

Record M3 adds the test for mutant 96.
