r01_column_place: bpr_acc_col through global placement
=======================================================

The column was synthesized at the slow corner, floorplanned as its tile,
given its grid, swapped to scan flops, placed timing-driven, stitched into
one chain and legalized (``make place-bpr_acc_col``, commit 72f2688 with the
flow of this run).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 992, 350 of them registers, 2 SRAMs
   * - cell area after the scan swap
     - 28,446 um2
   * - placed cell area
     - 31,150 um2 (49% of the row area left by the SRAMs)
   * - worst setup slack, ``sclk``, slow, 5% OCV, ideal clock
     - 1.067 ns (``sum_bins[63]``)
   * - worst slack of all checks
     - 0.990 ns (recovery from ``rst_n``)
   * - worst hold slack, ideal clock
     - -0.592 ns (SRAM input hold of 1.05 ns)
   * - global placement overflow
     - 0.0994
   * - scan chain
     - 1 chain of 350 flops

The read of a bank is the column's longest path::

  unit (top) worst_setup_slack 0.990 from rst_n to even_word[0]$_DFF_PN0_/RESET_B
  unit u_acc_odd worst_setup_slack 5.220 from write_par$_DFF_PN0_/Q to u_acc_odd.u_macro/A_WEN

The first global placement raised a target density of 0.55 to what the
channel's rows need, since the SRAMs leave only 63,366 um2 of rows.
The column's density is 0.7 since then.
Hold is not repaired before the clock tree, so the hold figure is the SRAM's
input hold against an ideal clock.
Routing, DRC and extraction were not run.
