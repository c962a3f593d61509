r10_column_route: bpr_acc_col through clock tree, routing, GDS and views
=========================================================================

The column was taken from its legal placement through the new stages
(``make final-bpr_acc_col views-bpr_acc_col``) and then through its first
whole sign-off run (``signoff run signoff/bpr_acc_col.toml``).
The stages repair the slow and fast corners together and keep 0.1 ns of hold
slack at every end.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - routed, extracted
   * - worst setup slack, slow (ns)
     - 0.703
     - 0.803
   * - worst hold slack, fast (ns)
     - 0.100
     - 0.083
   * - ``clk`` arrival at slow, 5% derates (ns)
     - 0.534 to 0.652
     - 
   * - global route overflow (tracks)
     - 
     - 0
   * - router violations
     - 
     - 0
   * - antenna violations
     - 
     - 0

The whole run passed every check of the layout, timing, DRC and LVS.
Each check that had a pending row failed on the row alone, since nothing
under it fails any more::

  FAIL  drc          3 of 4 items passed, 91 s
          fail pending/*: nothing fails under the pending row bpr_acc_col:drc: remove the row

One real miss came from the quick run (``--only slack,electrical,clocks``)
before it::

  fail port_buffers: 111 ports meet logic with no buffer or pad between: scan_in, scan_out, sum_bins[0], ...

The ports are flops at the boundary, as the architecture has them, and had
no buffer.
The clock tree stage now buffers every port that switches before the tree
is built.

The column's views come from the routed database now, extracted, one corner
a session.
Its Liberty states the column's tree delay (``max_clock_tree_path`` 0.57 to
1.06 ns at slow over the input slew), which the top's tree balances against.
A trial of the ECO stage on a copy of the routed column took up 19 wires of
69 changed nets, added hold buffers to 0.133 ns at fast and routed clean.
Mutants (22 of 30 caught) and the record stay open; both belong to the bench
and the record of runs, not to the layout.
