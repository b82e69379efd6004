E3: release 1.3.1 rebuilt in its ECO form
=========================================

Run E3 is ``make signoff-1.3.1`` on a fresh clone of commit fcc0097, with ``build/`` linked to an
empty folder and the sign-off at ``-j 4``, without ``--record``. It rebuilt release 1.3 from commit
48f8138 (final DEF SHA-256 as S14's), unpacked the same commit into ``build/release-1.3.1``, applied
release 1.3.1's patch there (seven files, no fuzz), made the metal-only change from the copy's RTL
and constraints, signed it off with the copy as the project's root and compared the masks with
release 1.3's.

The stage gave record E2's mapping again: 11 changed end points, five new registers, 52 estimated
nets with the worst estimate 0.499 ns and the worst routed slew 0.453 ns (``net9357``), estimate
minus routed -0.069 to +0.046 ns, 62 touched nets, 0 router markers and 0 antenna nets, and setup
and hold at both corners equal to the base's.

::

    PASS  equiv        6 of 6 items passed, 104 s
    PASS  frozen       8 of 8 items passed, 441 s
    PASS  bench        18 of 18 items passed, 676 s
    PASS  electrical   19 of 19 items passed, 1364 s
    PASS  slack        45 of 45 items passed, 1364 s
    PASS  clocks       28 of 28 items passed, 1838 s
    PASS  gatesim      24 of 24 items passed, 2494 s
    PASS  mutants      2 of 2 items passed, 3066 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS baradero_sce: 30 passed; not applicable: lock, rebuilt, levels, faults

The lines above are a selection; every group passed, and the lock check had no lock folder beside
the copy to compare. The record check compared the run with the
copy's ``runs/signoff.csv``, which the patch gives S17's figures. The goals held the core clock at
13.333 ns and the frozen check's cells added, removed, resized and moved at 0. The rtl check notes
that 878 of its 23,209 compare points rest on 20,000 random cycles rather than a proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - E3
     - S17
   * - Setup at ss, func / shift
     - +0.989 / +1.923 ns
     - +0.989 / +1.923 ns
   * - Hold at ff
     - +0.150 ns
     - +0.150 ns
   * - Logic cells
     - 46,751
     - 46,751
   * - Frozen: cells added, removed, resized, moved / nets rerouted
     - 0, 0, 0, 0 / 72
     - 0, 0, 0, 0 / 72
   * - Power (workload, tt) / static IR drop
     - 54.9 mW / 0.70%
     - 54.9 mW / 0.70%
   * - Coverage, lines / branches; mutants, all / control
     - 99.2% / 92.1%; 93.3% / 85%
     - 99.2% / 92.1%; 93.3% / 85%
   * - Mask comparison with release 1.3
     - 37 of 37 layers equal
     - 37 of 37 layers equal

``make metal-eco-checks`` then gave 37 of 37 layers equal, and its fault runs failed as they should:
one cell moved by one site shows on diff (4 polygons, 1.306 um2), and the ECO netlist's proof with
one nand2 changed to a nor2 gave not equivalent.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (s)
   * - ``release-base``
     - 471
   * - ``release-1.3.1-source``
     - 1
   * - ``metal-eco``
     - 321
   * - sign-off
     - 3,075
   * - ``metal-eco-checks``
     - 416

The sign-off's line was written to the copy's ``build/times.txt`` instead of the clone's, because
the step changes folder before it appends; the later commit writes the file by its absolute path.
Not run: the hand-off views, ``make eco-checks`` and the hand-off check, which read the checkout's
constraints (*Project checks*, Release 1.3.1). The goal on the core period was not seen failing on a
faster SDC.
