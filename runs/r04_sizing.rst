r04_sizing: cells over all levels at NTAPS = 3, 4 and 5
=======================================================

Copies of the RTL with ``NTAPS`` changed in the package were synthesized in
``build/sizing/`` (``make sizing``), the top with the column as a black box.
The column does not depend on ``NTAPS``.
Counts are standard cells, tie cells included, SRAMs and columns not.

.. list-table::
   :header-rows: 1

   * - NTAPS
     - ``bpr_top``
     - ``bpr_acc_col``
     - all levels (top + 4 x column)
   * - 3
     - 21,296
     - 990
     - 25,256
   * - 4
     - 23,583
     - 990
     - 27,543
   * - 5
     - 26,145
     - 990
     - 30,105

NTAPS = 5 comes nearest the plan of 32,000 cells.
Its outline by the rule of the floorplan is 2171.04 x 1357.02 um, which a
placed run confirmed (r06_top_place_ntaps5).

.. list-table:: Top units, hierarchy kept for counting (``make count-bpr_top``)
   :header-rows: 1

   * - unit
     - NTAPS = 4
     - NTAPS = 5
   * - ``u_fir``
     - 9,032
     - 11,215
   * - ``u_cclk_side`` (FIFO, register port, tap command, AXI, other crossings)
     - 6,991
     - 7,001
   * - ``u_moments``
     - 3,712
     - 3,714
   * - ``u_lms``
     - 1,156
     - 1,435
   * - ``u_tap_ctrl``
     - 1,144
     - 1,182
   * - ``u_acc_feed``
     - 598
     - 598
   * - ``u_front`` (with the slot counter and window sequencer)
     - 436
     - 437
   * - ``u_record``
     - 433
     - 432
   * - ``u_tap_even``, ``u_tap_odd`` (ties of the SRAM pins)
     - 161 each
     - 161 each
   * - ``u_occ_sclk``, ``u_occ_cclk``
     - 17 each
     - 19 each
   * - top glue and small units
     - 259
     - 296
   * - all, units apart
     - 24,117
     - 26,670

The counting run keeps units apart and so comes out some 500 cells above the
flat build.
The FIFO (4,424 cells at NTAPS = 5) holds 8 records of 128 bits in flops with
an 8-way read mux, and is the largest unit after the FIR.
The NTAPS = 5 column was counted after the package took that value in the
work tree.
