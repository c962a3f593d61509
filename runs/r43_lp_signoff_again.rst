r43_lp_signoff_again: release 1.3's two levels signed off again without the stale record rows
============================================================================================

Run r42's ``make signoff`` wrote release 1.3's figures to ``runs/signoff.csv`` (``--record``), so nothing failed under
the pending rows ``bpr_acc_col_lp:record`` and ``bpr_top_lp:record``, and sign-off failed each stale row.
Commit 5b740d6 removes both rows; nothing else changes.

In the same checkout, pulled to 5b740d6, on run r42's build folder (layouts unchanged), each with ``--record`` and its
own ``--out`` under ``build/signoff_r43``, since run r42's own checks were still reading the default folders::

    signoff run signoff/bpr_acc_col_lp.toml -j 6 --record --out build/signoff_r43/bpr_acc_col_lp
    SIGNOFF OPEN bpr_acc_col_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

    signoff run signoff/bpr_top_lp.toml -j 5 --record --out build/signoff_r43/bpr_top_lp
    SIGNOFF OPEN bpr_top_lp (not signed off): 31 passed; open: levels; not applicable: rebuilt, record

The column is open on its power goal alone (5.355 mW against 5.21).
The top is open on ``levels`` alone: its configuration reads the column's report in the default folder, which is run
r42's (FAIL on its stale row), and the pending row ``bpr_top_lp:levels:bpr_acc_col_lp`` holds it; with the column's
goal open, that item stays open in any case.
Every figure equals run r42's, and ``runs/signoff.csv`` holds them (``record`` N/A: figures written, not compared).
