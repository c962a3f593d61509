r59_clean_signoff_fix: make signoff of release 1.5 from a clean checkout of 1a6e21e
===================================================================================

Run
---

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of 1a6e21e (``/work/clean20``) into an empty build
folder (``/var/cache/narwhal-bpr/clean20_build``), 18:22:56 to 19:05:20 UTC on December 25, 2026, exit 2.
No other sign-off ran beside it; CI from a fresh clone of the same commit started at 19:02, while ``make fix-checks``
ran its last checks.
The sign-off loop's verdicts::

    SIGNOFF PASS bpr_acc_col_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS bpr_top_sp-fix: 32 passed; not applicable: rebuilt, record

``make fix-checks`` then ran every check; all pass but ``check-floorplan-sp``::

    outline: 2165.28 x 1353.24 um, aspect 1.6001, start utilization 0.5424
    FAIL utilization: 0.542 at start, the target is 0.53 within 0.01

which makes the exit status 2 (design review R37, a listed miss).
``make fix-survivor-proofs`` printed PROOFS PASS, both bad twins failing.

Against run r58
---------------

- The top's ``synth.v``, ``final.def``, ``final.gds`` and ``final.v`` and the column's are byte for byte run r58's; the
  column's have run r45's SHA-256 (releases page).
- ``--record`` rewrote ``runs/signoff.csv`` byte for byte: both configurations' figures are run r58's and run r57's.
- Sign-off's figures of ``bpr_top_sp-fix`` equal run r58's but for the RTL simulation's time.
- Of the own checks' 42 report files (``.rpt``, ``.txt``, ``.rst`` under ``build/fix_checks``) 34 are byte for byte
  run r58's. The controller simulations' ``inputs.txt`` differ in their commit and date lines. The six flat timing
  reports differ in one line: run r58's ``make fix-checks`` started before its sign-off had written ``report.json``,
  so its flat timing was not compared with sign-off; here it is, and the two agree (``func`` at slow: setup 0.850 ns
  and hold 0.326 ns, difference +0.000 ns).
