r09_placement_repair: repair after global placement in place of repair inside it
================================================================================

Up to r08_read_flops_at_pins the placer repaired the netlist while it spread
the cells.
At the top that added 15,010 buffers and 31% of the cell area, most of them
one to three buffers on each of 8,400 ordinary nets, although the cells'
limits of slew (2.5 ns), load and fanout were met by far fewer.
A trial with plain placement followed by slew, load and fanout repair added
3,758 buffers in 1,340 nets, and setup repair after it added 6,859 more while
it chased the ADC capture paths, which only the clock tree can mend.

The placement stage now weights nets by timing without changing the netlist,
repairs slew, load and fanout once the cells are spread and again after the
scan stitch, and leaves setup repair to the stages after the clock tree.
Both levels were rebuilt (``make place``) at NTAPS = 5.

.. list-table::
   :header-rows: 1

   * - figure
     - r08_read_flops_at_pins
     - repair after placement
     - with setup repair too (trial)
   * - top standard cells placed
     - 39,580
     - 31,527
     - 38,080
   * - top cell area placed (um2)
     - 622,457
     - 525,207
     - 609,141
   * - worst setup slack, ``sclk`` (ns)
     - -0.232
     - -0.237
     - -0.234
   * - TNS (ns)
     - -7.545
     - -8.374
     - -7.578
   * - ``u_fir`` (ns)
     - 0.689
     - -0.108
     - 1.117
   * - ``u_lms`` (ns)
     - 0.483
     - 0.111
     - 1.161
   * - ``u_moments`` (ns)
     - 0.707
     - 0.758
     - 1.081
   * - ``u_tap_ctrl`` (ns)
     - 1.420
     - 0.676
     - 1.411
   * - worst setup slack, ``cclk`` (ns)
     - 2.715
     - 2.095
     - 2.914
   * - worst hold slack, ideal clock (ns)
     - -0.393
     - -0.462
     - -0.491
   * - global placement overflow
     - 0.0989
     - 0.0992
     - 

The placed cell area is now 8.4% above the floorplan's estimate of 484,610 um2.
Of the 4,965 buffers, 421 share the tie cells among the SRAMs' tied pins.
The FIR's worst path misses by 0.108 ns before any setup repair
(``u_fir.window[1][5]`` to ``u_fir.save_sum[0][17]``), within the target of
-0.375 ns, and the ADC capture stays the worst path at -0.237 ns.

The column went the same way: 1,567 cells and 32,692 um2 placed, 410 of them
buffers behind the tie cells of its two SRAMs.
Its worst setup slack on ``sclk`` is 0.894 ns (``y_bins_q[6]``, from the
port), and the recovery of ``rst_n`` at ``odd_word[32]``, 780 um from the
port, keeps 0.053 ns.

Both placed netlists are equivalent to the RTL, ``make check-floorplan``
passes at both levels, and the chains are 5 x 751, 2 x 750 and 496 flops.
Routing, the clock tree, hold repair and DRC were not run.
