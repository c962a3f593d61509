r46_lp_release_handoff: release bars, whole-run power and hand-off views of release 1.3
========================================================================================

All parts ran on run r45's layouts: in its build folder (``/var/cache/narwhal-bpr/clean17_build``, checkout of 04e6e77),
except the whole-run power, which ran in the project's build folder on files with the same SHA-256 (``synth.v``,
``final.def``, ``final.gds`` and ``final.v`` of both levels, compared file by file).

Release bars
------------

One whole sign-off at a time, each with its own ``--out`` so that run r45's folders stay as they are::

    signoff run signoff/bpr_acc_col_lp.toml --release -j 8 --out build/release/bpr_acc_col_lp
    SIGNOFF PASS bpr_acc_col_lp: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/bpr_top_lp.toml --release -j 8 --out build/release/bpr_top_lp
    SIGNOFF PASS bpr_top_lp: 33 passed; not applicable: rebuilt

Mutants at the release bars, each level judged by the top's bench alone:

- ``bpr_top_lp``: 29 of 30 (survivor 12, ``u_acc_feed.mom_sums`` without reset, which ``make lp-survivor-proofs``
  proves changes no output) and 20 of 20.
- ``bpr_acc_col_lp``: 30 of 30 and 19 of 20. The survivor is 112, ``add_valid & add_last`` stuck at 1 in the logic of
  ``sum_bins``. The column's ``sum_bins`` then moves between sums, and the top takes it only with ``sum_valid``.
  That is reasoning, not a proof. ``acc_col_tb`` catches this class at the column's sign-off bars (run r45: 20 of 20).

Power over the whole workload run
---------------------------------

``make lp-power-whole`` (4 cores each; the column first, then the top with the column's figure as
``power.macro_mw``)::

    bpr_acc_col_lp  PASS  power   figures: power_mw=2.4397
    bpr_top_lp      PASS  power   figures: power_mw=44.453, workload_energy_nj=11876.5 over 267,166 ns

That is 3.314 nJ a record over 3,584 records, against release 1.1's 64.31 mW, 4.18 mW and 4.794 nJ (run r33).

Hand-off views
--------------

``make lp-handoff LP_HANDOFF_THREADS=6`` from run r45's sign-off folders, then ``make lp-handoff-check``,
``make lp-cell-names`` against the hand-offs of releases 1.1 and 1.2 in run r33's build folder, and
``make lp-liberty-vs-signoff``:

- Layout guard: each sign-off's DEF is the build's layout (``scripts/same_layout.py``).
- Manifest: 22 files with sizes and SHA-256. The column's 11 files equal run r44's manifest line for line (same
  column layout, 6 threads here against 8 there). The SPEF files carry the fixed date line.
- Read back: every view of ``bpr_acc_col_lp`` and ``bpr_top_lp``.
- Cell names: 206 names shared with release 1.1 and 205 with release 1.2, each with equal content.
- Liberty against sign-off, no arc more than 5 ps better:
  - top: +0.006 to +0.032 ns over 96 port groups and checks in ``func`` and ``capture``;
  - column: -0.002 to +0.057 ns over 144 in ``func``, ``capture`` and ``shift``.
