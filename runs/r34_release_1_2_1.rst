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

RELEASE_VERDICTS

RELEASE_DETAILS
