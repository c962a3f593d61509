r64_fix151_release: release bars of release 1.5.1's top
=======================================================

``signoff run signoff/bpr_top_sp_fix.toml --release -j 8`` in run r63's clean checkout (commit c79006b) and build,
December 25, 2026, 23:52:44 to 00:08:12 UTC on December 26, alone on the machine::

    SIGNOFF PASS bpr_top_sp-fix: 32 passed; not applicable: lock, rebuilt

Mutants 26 of 30 (86.7%) and 20 of 20, the same four survivors as runs r61 to r63 (12, 13, 14, 20); faults 24 of 24;
record 19 of 19. ``lock`` has nothing to compare in a clone outside the project's folder. The project's own rows in
``signoff/pending`` (no colon) are not sign-off's: the release bars pass, and release 1.5.1 is still not signed off by
the project's floorplan check.
