M3: a test for mutant 96
========================

Mutant 96 holds the correlator's ``pass_has`` at 0, so a full-search window is reported only when its
last block end is eligible. Record M2 left it as a miss and argued from the RTL that it shows only
when a history restart at a wake-up cuts a window after some of its block ends were considered. A
simulation now confirms that, and the ``sleep`` run has a part that catches it.

Cause
-----

The stimulus is a sleep taken in full search with no context, whose stop falls after the guard peak
of a window and before its end. The sleep command then skips the boundary wait, and ``accept`` falls
in the next cycle. At the wake-up ``burst_start`` restarts the history, and the window's block ends
after the restart are not eligible for N + G/4 samples. By *Timing recovery*, Eligibility and passes,
the window must still be reported, with the peak from before the sleep. The design reports it and the
mutant reports nothing.

Whether the lost report moves the lock depends on the off time. In a probe build of the new part (not
committed) that moved the signal after the wake-up, the design and the mutant locked at the same time
when the stale peak lay 144 samples off the new burst's grid (9,030.091 us in both). The stale peak
then sends the design to verify on a wrong grid, and the first peak of the burst restarts the count
just as it starts the mutant's. With the signal moved so that the stale peak agreed with the new
grid, the design locked at 8,750.095 us and the mutant at 9,030.091 us, one symbol (2,560 samples)
later. M2's statement of a lock one symbol earlier holds only in that case. The lock state differs
in both.

Fix
---

The ``sleep`` run ends with a part that resets the block and acquires the ``resume`` case (2K,
G = N/4) with its guard peak at sample 2301 of the correlator's first window. The sleep command goes
in four blocks later, and the sleep cuts the window after sample 2417. The window must be reported at
its end, sample 2559 (141 samples into the burst), so the lock detector must leave search for verify
by sample 2563. The run fails if STATUS still shows search at sample 2571 or shows verify before
2559 (*Baradero-SCE verification plan*, Sleep in full search). The bench already had the
sign-off's limit of twelve runs, so the check extends the ``sleep`` run and design.json is unchanged.

With the design, in the sign-off's bench run of M3::

    NOTE 7909.942 us: sleep in search: guard peak at sample 2301, sleep after sample 2417, window end 2559, 141 samples after burst start
    NOTE 7909.942 us: sleep in search: verify 0.55 us after the window end
    BENCH PASS

With mutant 96, in the sign-off's own mutant run (``mutants/runs/96.log`` of M3)::

    ERROR 7910.776 us: sleep in search: still searching at sample 2571, so the window cut by the sleep was not reported at its end (2559)
    BENCH FAIL

The same two results came first from a Verilator build of the bench on ``rtl/`` and on a copy of the
RTL in the build folder with ``pass_has <= 1'b0``, run as ``bench +test=sleep +period_ns=13.333``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - M2 (before)
     - M3 (after)
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - survivors with no test, proof or rule (misses)
     - 1 (96)
     - 0
   * - ``sleep`` run, simulated time
     - 6.94 ms
     - 7.91 ms

M3 is ``signoff run signoff/baradero_sce.toml --only bench,mutants,coverage -j 2`` on commit 87acf6b,
with the default seed. Its report:

::

    PASS  coverage     3 of 3 items passed, 381 s
    PASS  bench        18 of 18 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 1280 s
      all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
      control  85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
      note: survivor 3 (all): rtl/sce_sequencer.sv:648: u_sequencer.state_invalidate is never reset
      note: survivor 103 (control): rtl/sce_gi_corr.sv:625: u_gi_corr.peak_hi inverted in ...
      note: survivor 106 (control): rtl/sce_cpilot.sv:467: 'cp_valid && cp_last' inverted ...
      note: survivor 111 (control): rtl/sce_lock.sv:324: u_lock.win_start_next is never reset

Coverage was 99.24% of lines and 97.72% of branches. The sign-off gave ``rtl_simulation_s`` = 36.8 s
for the twelve runs against the budget of 40 s, and 4.57 s for ``sleep``, with coverage built beside
the bench. Run one at a time on the same machine, under a load of about eight other processes, the
``sleep`` run took 5.1 to 5.2 s before the new part and 5.7 to 5.9 s with it, and the whole bench took
48.0 s, of which ``window_move`` took 10.1 s. The margin to the budget therefore depends on the
machine's load.

Unchecked
---------

The ``sleep`` run, the new part included, also passes in the four-state simulator with the same
figures (one thread, seed 1, ``+test=sleep``). It was not run on the netlists (the sign-off's
``gatesim``).
Its stimulus places one guard peak in the first window of one case, and the expected ``peak_hi``
rests on that case's guard correlation passing the upper threshold in a window of which half is
paired, which the run shows but does not compute from the model. The sign-off still counts
survivors 3, 103, 106 and 111, which record M2 answers.
