M1: mutants
===========

The first draw of mutants caught 22 of 30 over all modules (bar 26) and 15 of 20 in control logic
(bar 14). The survivors of the first draw and the checks that now catch them:

=========================================================== ==============================================
Survivor                                                    Check added
=========================================================== ==============================================
``sce_lock``: bit 5 of the window offset stuck at 0         a repeated block after lock must move the
                                                            window by exactly one 32-sample block (2K,
                                                            G = N/4)
``sce_lock``: ``miss_count[0]`` inverted                    lock lost exactly at the third missed peak
``sce_regs``: threshold copy decoded as the wrong kind      the same run, with raised thresholds
``sce_pkg`` / ``sce_sequencer``: 4K symbol length bit       a 4K sleep longer than a symbol must resume
                                                            without a search
``sce_sequencer``: calibration result bit 1 stuck at 0      CALIBRATION against its exact value
``sce_clock_ctrl``: root gate enable stuck at 1             status registers held while the clock is
                                                            stopped
``sce_equalizer``: phase bit stuck (control)                demapper outputs held between carriers
=========================================================== ==============================================

With these checks the draw caught 28 of 30 and 16 of 20. Two survivors of the first group remain. The
lost reset of ``u_sequencer.state_invalidate`` is probably not observable: every source of its input
is in reset while the clock runs, so it takes 0 before the release. The ramp sine-table bit of
``sce_time_filter`` shows only in a bit-exact check of a symbol after a window move, and the bit-exact
carrier runs are open loop with the lock detector idle. Of the control survivors, ``win_start_next``
without reset and the inverted ``peak_hi`` in a dropped report look unobservable, one needs a pass cut
by a history restart and one needs back-to-back symbols, which a real FFT does not deliver.

Record M2 answers the survivors of the whole sign-off S4.
