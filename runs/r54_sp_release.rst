r54_sp_release: release bars of bpr_top_sp
==========================================

``signoff run signoff/bpr_top_sp.toml --release -j 6 --out build/signoff_release/bpr_top_sp`` on the main build of
commit 4d2e494 (the base's layout equals run r51's byte for byte), 04:05 to 04:28 UTC on December 25, 2026::

    SIGNOFF PASS bpr_top_sp: 33 passed; not applicable: rebuilt

- mutants at the release bars: 29 of 30 and 20 of 20 (survivor 12, ``u_acc_feed.mom_sums`` without reset, proved to
  change no output by ``make lp-survivor-proofs``);
- ``record``: 19 of 19 figures within 2% of ``runs/signoff.csv``;
- power 62.299 mW, setup +0.905 ns, hold +0.109 ns, as runs r48 and r51.

``bpr_top_sp_meco``'s release bars were not run in this session.
