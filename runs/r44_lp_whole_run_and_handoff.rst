r44_lp_whole_run_and_handoff: release 1.3's power over the whole run, and its hand-off views
===========================================================================================

Both parts ran in the project's build folder on run r41's layouts, which equal run r42's byte for byte (``synth.v``,
``final.def``, ``final.gds`` and ``final.v`` of both levels).

Power over the whole workload run
---------------------------------

``make lp-power-whole`` (commit 0178d16 for the column; the top's run again by hand with the column's figure as
``power.macro_mw``, as the target now does), 3 cores each::

    bpr_acc_col_lp  PASS  power   figures: power_mw=2.5687
    bpr_top_lp      PASS  power   figures: power_mw=44.657, workload_energy_nj=11930.737 over 267,166 ns

Sign-off counts a column by its own report only where that report is a whole sign-off, so the top's configuration
gives each column its whole-run figure as ``power.macro_mw``; sign-off notes the columns' power as an estimate.
A first run of the top without it read each column's Liberty alone and gave 34.382 mW, which stands nowhere.

.. list-table:: Power over the whole workload run, ``func``, ``typ_1p20V_25C``
   :header-rows: 1

   * - level
     - release 1.1 (r33)
     - release 1.3 (this run)
   * - top with four columns
     - 64.31 mW
     - 44.66 mW
   * - one column
     - 4.18 mW
     - 2.569 mW
   * - energy a record, top with four columns
     - 4.794 nJ (3,584 records)
     - 3.329 nJ (3,584 records)

Hand-off views
--------------

``make lp-handoff`` with ``LP_HANDOFF_SIGNOFF_TOP`` and ``LP_HANDOFF_SIGNOFF_COLUMN`` set to run r42's sign-off
folders, twice into an empty ``build/handoff_lp``: both manifests are equal, every file.
Its layout guard compared each sign-off's DEF with the build's byte for byte, and failed on the column: sign-off
writes the DEF that it checks from the routed database, and lists the members of the column's region
``bins_at_ports`` in another order.
``scripts/same_layout.py`` now takes the two as one layout only where every line is equal once each group's
members are sorted; ``make lp-same-layout-bad`` moves one cell and fails.

Checks of the views:

- ``make lp-handoff-check``: every view of ``bpr_acc_col_lp`` and ``bpr_top_lp`` read back.
- ``make lp-cell-names`` against the hand-offs of releases 1.1 and 1.2 in run r33's build folder: 208 names on both
  sides with release 1.1 and 205 with release 1.2, each with equal content.
- ``make lp-liberty-vs-signoff`` against run r42's sign-off: the top +0.005 to +0.032 ns of pessimism over 96 port
  groups and checks in ``func`` and ``capture``; the column -0.002 to +0.057 ns over 144 in ``func``, ``capture``
  and ``shift``; no arc more than 5 ps better than sign-off.

- ``make lp-handoff-check-bad``: all three planted faults fail; ``make lp-cell-names-bad`` fails as it must.
