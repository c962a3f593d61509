r07_top_read_region: a region for the tap read flops
====================================================

In r03_top_place the 128 flops that take the tap banks' read data sit toward
the spine, and each read reaches its flop through four buffers (0.87 ns)::

  u_tap_odd.u_macro/A_DOUT[38] (RM_IHPSG13_1P_256x64_c2_bm_bist)   5.416
  rebuffer1106/X (sg13g2_buf_1) ... rebuffer16208/X (sg13g2_buf_4)  6.288
  slack (MET)                                                       0.664

The trial put those flops, found as the loads of every ``A_DOUT`` pin, into a
region over the tap channel before global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - r03_top_place
     - with the region
   * - worst setup slack, ``sclk`` (ns)
     - -0.233
     - -1.049 (``odd_read[29]``)
   * - worst slack of all checks (ns)
     - -0.233
     - -4.569 (recovery at ``odd_read[1]``)
   * - TNS (ns)
     - -7.555
     - -92.790

The region kept the repair buffers of the reset and read nets out of the
channel, so the flops inside were left with long, unbuffered nets.
The region was taken out again.
An inclusive region, or placing the read flops after global placement beside
their pins, is still to be tried.
