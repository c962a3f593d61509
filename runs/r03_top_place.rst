r03_top_place: bpr_top through global placement at NTAPS = 4
============================================================

The top was synthesized with the column as a black box, floorplanned from the
cell count, given its grid, swapped to scan flops, placed timing-driven,
stitched into eight chains and legalized (``make place-bpr_top``, commit
72f2688 with the units of the RTL then in the work tree and this flow).
Timing is at the slow corner with the scan flops, the controllers' gates and
muxes, 5% OCV and the specification's uncertainties, from the level's
``func.sdc``, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 23,589 with 2 SRAMs and 4 columns, 4,319 registers
   * - die
     - 2147.04 x 1341.90 um, aspect 1.6000
   * - start utilization, all levels
     - 53.1%
   * - placed cell area of the top
     - 582,791 um2, 13,704 repair buffers among it
   * - worst setup slack, ``sclk``
     - -0.233 ns (ADC capture)
   * - worst setup slack, ``cclk``
     - 2.951 ns
   * - TNS
     - -7.555 ns
   * - worst hold slack, ideal clock
     - -0.454 ns
   * - global placement overflow
     - 0.0987
   * - scan chains
     - 7 x 743 on ``sclk``, 496 on ``cclk``

.. list-table:: Worst setup slack by unit
   :header-rows: 1

   * - unit
     - slack (ns)
     - path
   * - ``u_front``
     - -0.233
     - ``adc_data[25]`` to ``capture_data[25]`` (falling edge)
   * - ``u_fir``
     - 0.147
     - ``taps[0][5]`` to ``save_sum[0][6]``
   * - ``u_tap_ctrl``
     - 0.461
     - ``u_tap_even`` ``A_DOUT[29]`` to ``even_read[29]``
   * - ``u_moments``
     - 0.476
     - ``delay_sums[1][16]`` to ``p1[17]``
   * - ``u_lms``
     - 0.499
     - ``u_fir.sum_tag[24]`` to ``update_taps[10]``
   * - ``u_tap_odd``
     - 1.200
     - ``u_front.u_counter.resync`` to ``A_WEN``
   * - ``u_cclk_side``
     - 1.227
     - reset release to ``u_tapcmd_cdc.host_wdata[28]``
   * - ``u_record``
     - 1.853
     - ``u_moments.out_valid`` to ``rec_data[81]``
   * - ``u_acc_feed``
     - 2.123
     - reset release to ``mom_sums[50]``

Only the ADC capture misses, by 0.233 ns, within the target of -0.375 ns.
The falling-edge capture flops have half a period (3.75 ns) against the
3.4 ns input delay while the clock is ideal.
The tree's insertion delay moves their edge later, which the architecture's
window of 0.3 to 4.1 ns of insertion allows for.
The other sclk paths keep 0.147 ns and more.

Repair during global placement added 30% to the top's cell area
(158,361 um2), most of it in buffer chains on long nets and in the trees of
the ``sclk`` reset (1,053 buffers) and ``scan_en`` (840).
A trial with ``set_opt_config -spend_slack 1`` kept the area (581,729 um2) and
lost 0.2 ns, so the flow keeps the default.
The tap banks' read data reach the ``even_read`` and ``odd_read`` flops
through four buffers (0.87 ns), because the placer pulls those flops toward
the spine.

In ``func``, ``check_setup`` lists the chain heads' ``SCD`` pins, fed from
``scan_in`` without an input delay, and the controllers' ``tclk`` flops as
unconstrained.
Routing, the clock tree, hold repair and DRC were not run.
