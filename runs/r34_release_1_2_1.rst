r34_release_1_2_1: release sign-off and hand-off of release 1.2.1
==================================================================

On the build of run r33, the hand-off views of both releases were built first, at commit 33b80e5:
``make handoff HANDOFF_TOP_BUILD=build/bpr_top_eco HANDOFF_SIGNOFF_TOP=build/signoff/bpr_top-eco`` (release 1.1)
and ``make s150-handoff`` (release 1.2), then ``make s150-handoff-check``, ``make s150-cell-names`` and
``make s150-liberty-vs-signoff``, each with exit 0.

Against run r32's manifests, and against release 1.1's in run r25, every file of both hand-offs has the same
SHA-256 (GDS, LEF, Liberty at three corners, netlists, the SDC of each mode) but the eight SPEF files.
Those equal run r32's line for line but for their ``*DATE`` line, which sign-off's extraction writes with the time
of its run (for example ``*DATE "22:15:20 Wednesday December 23, 2026"`` against ``"02:57:46 Thursday December 24,
2026"``).
The bench is not part of the hand-off; release 1.2.1's bench is the one of commit 5078d9f.

Then the checkout moved to commit 5078d9f, whose only change against 33b80e5 that a build reads is the ECO patch's
bench hunk (the saturated phase in one ``drops_clear`` run, run record r33, The bench's time), ``make eco-src
s150-src`` refreshed the patched source copies, and ``synth.v``, ``final.def``, ``final.gds`` and ``final.v`` of
every level kept their SHA-256.
``signoff run signoff/NAME.toml --release -j 8 --out build/signoff_release/NAME`` then ran for the four released
levels, one after another, with ``runs/signoff.csv`` as run r33 left it and ``signoff/pending`` empty::

    SIGNOFF PASS bpr_acc_col: 30 passed; not applicable: frozen, rebuilt, levels, goals
    SIGNOFF PASS bpr_top-eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS bpr_acc_col_s150: 30 passed; not applicable: frozen, rebuilt, levels, goals
    SIGNOFF PASS bpr_top_s150: 33 passed; not applicable: rebuilt

The end of ``bpr_top_s150``'s run (times from its start)::

    PASS  bench        17 of 17 items passed, 191 s
    PASS  gatesim      24 of 24 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 623 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 128 s
    PASS  record       19 of 19 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all and control
     - bench runs together
   * - ``bpr_acc_col``
     - 29 of 30, 18 of 20, by the top's bench alone
     - 19.8 s in r33 (bench unchanged)
   * - ``bpr_top-eco``
     - 30 of 30, 18 of 20
     - 24.9 s, eleven runs
   * - ``bpr_acc_col_s150``
     - 29 of 30, 18 of 20, by the top's bench alone
     - 23.9 s, twelve runs
   * - ``bpr_top_s150``
     - 30 of 30, 18 of 20
     - 31.8 s, twelve runs; ``drops_clear`` 10.8 s with the saturated phase, 3.9 s with ``+seed=4``

At the release bars the columns' survivors are the three that the design review shows to change no output of the
top: ``~write_odd`` stuck at 1 in ``read_odd`` and ``add_valid & add_last`` stuck at 1 at ``sum_bins`` twice.
The tops' survivors are 104 and 109, proved by ``make survivor-proofs``.
The bank checks catch the columns' mutants 14 and 98 ("acc_col0.acc_even read word 0 without its write three edges
later"), 15, 26 and 97 at both grades.
Each top's ``faults`` check passes with the planted faults of its configuration, and ``saturated_clear_ignored``
fails the grade's ``drops_clear`` run with the test's own seed, by the FIFO's assertion ``clear_keeps_its_drop``.

Not run on this build: ``make handoff-check`` of release 1.1's views, which run r25 ran on the same files.

