r62_clean_signoff_fix151: make signoff --record from a clean checkout of 27d26b3
================================================================================

A fresh clone of commit 27d26b3 in ``/var/cache/narwhal-bpr/clean21`` with an empty build folder,
``make signoff SIGNOFF_OPTIONS=--record``, December 25, 2026, 22:21:52 to 23:04:01 UTC (42 minutes, 8 cores), alone
on the machine but for the main build's ``make fix-checks`` of run r61 in its first 15 minutes.

Results::

    SIGNOFF PASS bpr_acc_col_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS bpr_top_sp-fix: 31 passed; not applicable: lock, rebuilt, record
    PROOFS PASS
    make signoff: 2 open rows in signoff/pending, so the design is not signed off:
    fix-check-floorplan
    check-floorplan-sp
    exit 2

``lock`` has nothing to compare in a clone outside the project's folder. ``record`` is written, not judged, under
``--record``: the top's row in ``runs/signoff.csv`` takes run r61's figures (power 62.5782 mW, setup +0.928301 ns,
hold +0.107879 ns, 28,128 cells, 600,677 um2 of cells), and the column's row is unchanged.
Faults 24 of 24, survivor 14's (``tag_ring_tb``) among them; mutants 26 of 30 and 20 of 20 as in run r61.

Files, equal to run r61's byte for byte::

    bpr_top_fix/synth.v          0182d60b584cd7a684b1158f2d636b6e2c1ead58a588a0f23d99164de34d2ffa
    bpr_top_fix/final.def        7538eafcf527b0ebc38cf889611ba0c8caeec216292fe9a20e752670988d6924
    bpr_top_fix/final.gds        bc7deb303b3c90fb987e2d985ef60e8bf99acbbec4e8a091fcc68818e22d297d
    bpr_top_fix/final.v          33d728ca8a6f4ef6ede263d9f34dce654e0478a510382d4f510c91e2b6f66af6
    bpr_acc_col_lp/final.gds     8cc390ff2c7fa00a08cd432997aead028db1a75cec79ecb9c84f1c975e754a0c
    bpr_acc_col_lp/final.v       b46ae6308842594f934ceefee9cda16c6a487bed39629fc0cc1493155a592802

Own checks (``make fix-checks``): every check and bad case passes (scan flush 2,370 bits, four-state checks on the
RTL and the netlist, stricter antennas with no finding) but ``check-floorplan-sp``, which stopped on its no-spares
line as in run r61: commit 27d26b3 predates 3916ed4. Run r63 runs the checks of the commit after.
