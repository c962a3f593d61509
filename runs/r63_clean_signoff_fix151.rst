r63_clean_signoff_fix151: make signoff from a clean checkout of c79006b
=======================================================================

A fresh clone of commit c79006b in ``/var/cache/narwhal-bpr/clean22`` with an empty build folder, ``make signoff``,
December 25, 2026, 23:09:14 to 23:50:53 UTC (42 minutes, 8 cores), alone on the machine.

Results::

    SIGNOFF PASS bpr_acc_col_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bpr_top_sp-fix: 32 passed; not applicable: lock, rebuilt
    OPEN utilization: 0.549 at start (54.90%), the target is 0.53 within 0.01; listed in signoff/pending under
      check-floorplan-sp: ...
    PROOFS PASS
    make signoff: 2 open rows in signoff/pending, so the design is not signed off:
    exit 2

``record`` passes at both levels on the figures that run r62 recorded (19 of 19 at the top); faults 24 of 24; the
files of both levels equal run r61's byte for byte (``final.gds`` bc7deb30..., ``final.def`` 7538eafc...).
``make fix-checks`` passes every check and bad case, the spare floorplan check as OPEN under its row: clock report
``sclk`` 2.568 ns at slow with 0.293 ns skew over 5,750 sinks, ``cclk`` 2.084 ns with 0.314 ns; flat timing in every
mode at slow and fast; scan flush 2,370 bits; stricter antennas with no finding on either GDS. The survivor proofs
pass. ``make signoff`` fails only on the two rows of ``signoff/pending``.
