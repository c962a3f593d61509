r14_signoff_pass: both levels signed off
========================================

The layouts are those of run r13: the column routed at 23:42 UTC and the top
routed at 01:10 UTC on 2026-12-23, after the n-well row blocking.
Since r13, the bench loads the taps again after its test-mode run, the
columns' scan inputs are held with ``scan_en`` in the comparisons, the
column's mutant draw is met by the strict check of windows cut by a resync,
and every pending row is gone.

Both whole runs were made with ``--record`` on commit 10482ff with the
pending list emptied, the column first (01:50 to 01:52 UTC, 14 cores), then
the top (01:55 to 02:13 UTC).
The first column run of the pair failed only on its own pending row for the
record, which the recording run does not judge; the row was removed and the
column run repeated.

Lines from the reports::

    PASS  slack        63 of 63 items passed, 11 s
    PASS  mutants      2 of 2 items passed, 177 s
    SIGNOFF PASS bpr_acc_col: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    PASS  slack        72 of 72 items passed, 70 s
    PASS  gatesim      20 of 20 items passed, 169 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (top)
     - r14 (top)
     - r14 (column)
   * - verdict
     - FAIL (stale pending row), levels and record open
     - PASS
     - PASS
   * - worst setup slack (ns)
     - 0.110
     - 0.110
     - 0.543
   * - worst hold slack (ns)
     - 0.108
     - 0.108
     - 0.054
   * - gate-level runs passed
     - 19 of 20 (``test_modes`` on the final netlist)
     - 20 of 20
     - 20 of 20
   * - static IR drop (%)
     - 0.11
     - 0.11
     - 0.10

After both runs, ``make clock-report flat-timing`` and the netlist tests on
both routed netlists (``scan-flush``, ``xcheck``, ``occ-final``) passed: run
M2 in the measurements page.
Not run on this layout: the kit's stricter antenna deck (run on the layout
before the n-well fix only, 0 markers).
