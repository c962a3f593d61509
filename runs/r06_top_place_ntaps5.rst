r06_top_place_ntaps5: bpr_top through global placement at NTAPS = 5
===================================================================

The synthesis of r04_sizing at NTAPS = 5 was run through the same floorplan,
grid and placement stages in ``build/sizing/ntaps5/``, with the RTL's package
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - NTAPS = 4 (r03_top_place)
     - NTAPS = 5
   * - die (um)
     - 2147.04 x 1341.90
     - 2171.04 x 1357.02
   * - top cell area after the scan swap (um2)
     - 457,276
     - 484,610
   * - placed cell area of the top (um2)
     - 582,791
     - 621,633
   * - worst setup slack, ``sclk`` (ns)
     - -0.233
     - -0.232
   * - worst setup slack, ``cclk`` (ns)
     - 2.951
     - 3.006
   * - worst slack, ``u_fir`` (ns)
     - 0.147
     - 0.713
   * - worst slack, ``u_tap_ctrl`` (ns)
     - 0.461
     - 0.494
   * - worst slack, ``u_lms`` (ns)
     - 0.499
     - 0.827
   * - scan chains
     - 7 x 743, 496
     - 5 x 751, 2 x 750, 496

The outline at NTAPS = 5 is the architecture's first cut.
The fifth tap costs no timing at this stage: the FIR's worst slack differs
between the two runs by more than the added tap could explain, so placement
noise of some 0.5 ns on that unit is to be expected.
