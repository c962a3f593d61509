r21_eco_route_test: the ECO route half on a stand-in input
==========================================================

``make eco-clock-report`` ran on commit ``27beafd`` into an empty ``build/eco_test`` and ``build/bpr_top_eco``, with
the release's levels built and kept.
It took 78 s of wall time on 4 threads.
The netlist half's stage did not exist yet, so the input is the stand-in of ``eco-test-input``.

Input
-----

``scripts/eco_test_input.tcl`` changes a copy of release 1.0's routed database.

- 80 buffers and 20 inverter pairs go between a net's driver and its first load, on nets of 2 to 6 pins driven in the
  middle half of the register port's flop area (868 to 976 um across, 438 to 605 um up).
- 10 scan flops join the 4 nearest cclk leaves with free pins; data, reset and scan enable come from a flop of the
  same leaf.
- The 130 new cells are legalized with every release cell locked; fill is removed.
- 234 nets are listed: 114 release nets, 4 of them cclk leaves, and 120 new nets.

Held route
----------

The scratch session holds 31,673 nets as 514,459 special boxes and routes the 234 listed nets.
Held Metal2 over the new cells shuts in pins of 33 of them (DRT-0073): 37 pins in the first round, 12 in the
second. Each such cell moves to the nearest free place in its own or the next two rows where no pin lies under held
metal; the largest move is 4.8 um. The third round routes with 0 violations.

Repair
------

Every release cell and every net off the list is dont_touch.
Repair adds 6 buffers on 5 nets over the fanout limit of 8: data, scan enable and reset nets that the new flops load.
Its 11 nets route held in one round.
No setup or hold repair is needed: no end misses the margins of 0.1 ns.

Figures of the final layout
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - release nets held byte for byte (signal, clock and supply wiring)
     - 31,675
   * - release nets routed again
     - 114
   * - nets new to the release
     - 126
   * - held nets changed
     - 0
   * - clock nets routed again
     - 4 cclk leaves of 796 clock nets
   * - antenna violations (check_antennas)
     - 0
   * - DRC violations (detailed_route -check_only)
     - 0
   * - wiring faults (check_wiring)
     - 0

Worst slack in ns, the flow's extraction, release 1.0 (``build/bpr_top/timing_eco.rpt``) against the final layout:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, release
     - setup, ECO
     - hold, release
     - hold, ECO
   * - func slow
     - 0.915
     - 0.914
     - 0.350
     - 0.350
   * - func fast
     - 0.703
     - 0.704
     - 0.120
     - 0.120
   * - shift slow
     - 2.187
     - 2.186
     - 0.350
     - 0.350
   * - shift fast
     - 2.658
     - 2.657
     - 0.120
     - 0.120

Clock report
------------

``scripts/clock_report.tcl`` ran on both layouts with laypnr's extraction (one RC model for both corners), so its
figures compare the two layouts and are not sign-off's.
Every domain, mode and corner passes on both.

- cclk skew in shift at slow: 0.586 ns on the release, 0.585 ns on the ECO'd layout.
- cclk skew in func at slow: 0.112 ns on the release, 0.165 ns on the ECO'd layout. The latest sink is the new flop
  ``eco_test_f1``, which the stand-in's legalizer put 65.2 um from its leaf.

Open
----

- The stand-in places flops far from their leaf; the netlist half's placement decides the real skew.
- The held route moves new cells off shut-in pins; the frozen check counts only release cells, so these moves cost
  no goal, but the placement written by the netlist half is not the final one.
- Fill is removed and placed again; fill cells in gaps that new cells take are gone, which the frozen placement
  check counts as removed cells.
