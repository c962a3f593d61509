r40_lp_open_signoff: whole sign-off of both levels on the RTL of fab5a67, with the open items listed
=====================================================================================================

Both levels were built from the merged load enable patch of commit fab5a67 (the top with 39 gates) with the stages
of commit 9332954, on 8 threads, and signed off whole, the column first, with the rows of ``signoff/pending``::

    SIGNOFF OPEN bpr_acc_col_lp (not signed off): 29 passed; open: goals, record; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN bpr_top_lp (not signed off): 30 passed; open: gatesim, levels, record; not applicable: rebuilt

Every check that is not open passes, DRC (1,187 s at the top), LVS, frozen pins and outline, equivalence and RTL
with the gates' ``SCE`` held at 0, crossings, mutants and the faults among them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bpr_acc_col_lp``
     - ``bpr_top_lp``
   * - setup slack, slow / fast
     - +0.624 / +1.658 ns
     - +1.067 / +0.860 ns
   * - hold slack, slow / fast
     - +0.455 / +0.166 ns
     - +0.326 / +0.108 ns
   * - IR drop
     - 0.067% (limit 1%)
     - 0.161% (limit 2%)
   * - power in the window, typical, ``func``
     - 5.355 mW (goal 5.21; release 1.1 6.52)
     - 62.543 mW with four columns (goal 63.4; release 1.1 79.31)
   * - clock slew at typical, sign-off
     - 147.5 ps at ``y_bins_q[2]`` (limit 150)
     - 82.3 ps
   * - clock latency / skew, sign-off's own registers
     - 0.866 / 0.081 ns
     - 2.251 ns; its skew figure spans ``tclk`` and is not judged here
   * - cell area
     - 38,828 um2
     - 543,235 um2

The flow's clock figures in ``func`` after the last stage, every sink, the columns with their tree delay from their
views; the spread is the largest of the report's four edge pairs (ns):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - earliest
     - latest
     - spread
     - spread, 5% derates
   * - ``sclk``, slow
     - 1.900
     - 2.201
     - 0.255
     - 0.462
   * - ``sclk``, fast
     - 0.819
     - 0.955
     - 0.137
     - 0.214
   * - ``cclk``, slow
     - 1.470
     - 1.800
     - 0.329
     - 0.493
   * - ``cclk``, fast
     - 0.659
     - 0.834
     - 0.175
     - 0.249
   * - column ``clk``, slow
     - 0.665
     - 0.880
     - 0.139
     - 0.220
   * - column ``clk``, fast
     - 0.281
     - 0.368
     - 0.059
     - 0.093

The open items, each in ``signoff/pending`` with its cause:

* ``bpr_acc_col_lp:goals:power_mw``: 5.355 mW, 0.145 mW over the goal (run r37).
* ``bpr_top_lp:levels``: follows the column's open run.
* ``bpr_top_lp:gatesim:final/test=test_modes``: the locked bench's capture read of ID needs the register port idle
  after 36 shift cycles (run r39).
* ``record`` of both levels: ``runs/signoff.csv`` takes the figures once a whole run passes.

The column's clock slew at typical is its thinnest margin: the gates of the bin registers at the ports drive six
registers each under the placement stage's 30 fF limit, and ``y_bins_q[2]`` reaches 147.5 ps after extraction.
A lower limit puts more of those gates behind a buffer.
The top's thinnest margin is the hold at fast, +0.108 ns; run r39's layout had +0.035 ns in ``shift`` at
``scan_in[2]`` into a chain's head, against +0.110 ns in the flow's own timing of the same path.

Not checked here: the project's own checks on the new top (clock report through the gates, select timing, scan
flush, controller simulation, four-state check, flat timing, stricter antennas), which are not this run's.
The routed pictures (``make lp-pictures``) show this layout.
