r60_fix_release: release bars of release 1.5's top
==================================================

``signoff run signoff/bpr_top_sp_fix.toml --release -j 6 --out build/signoff_release/bpr_top_sp-fix`` on the main build
(commit 1a6e21e's configuration and source, run r58's layout, byte for byte run r59's), 19:17:26 to 19:39:41 UTC on
December 25, 2026, exit 0::

    SIGNOFF PASS bpr_top_sp-fix: 33 passed; not applicable: rebuilt

- mutants at the release bars: 28 of 30 (93.3%, bar 85%) and 20 of 20 in control logic (bar 70%); survivors 13
  (``mom_sums`` never reset, proved by ``make fix-survivor-proofs``) and 20 (``u_rst_bank.stage3`` stuck at 1, caught by
  ``bank_clock_tb``), as in run r58;
- faults 22 of 22, the release's four among them; record 19 of 19 against ``runs/signoff.csv``;
- every other figure equals run r58's.

CI from a fresh clone of 1a6e21e ran beside it from 19:17 to 19:21 (``--only`` runs).
