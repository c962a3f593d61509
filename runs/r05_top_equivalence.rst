r05_top_equivalence: the placed top against the RTL
===================================================

The placed, scan-stitched netlist of r03_top_place was checked against the RTL
by the equivalence target of the Makefile, with the columns and SRAMs
compared at their pins.

.. list-table::
   :header-rows: 1

   * - attempt
     - setting
     - outcome
   * - 1
     - ``scan_en`` held at 0
     - not equivalent at the four columns' ``scan_in`` pins
   * - 2
     - as 1, the columns' ``scan_in`` given the RTL's tie in the netlist copy
     - no answer after 6 minutes, for want of a reset
   * - 3
     - as 2, from a reset on ``rst_n``, ``test_mode`` held at 0
     - equivalent, in 20 s

The RTL ties each column's ``scan_in`` to 0, and the chains drive it.
The pin matters only in shift, so the netlist copy gives it the RTL's tie,
as the scan outputs leave the copy's ports.
The check then needed the reset named to relate the registers.

The proof covers the functional mode only.
Shift and capture, and glitches on clocks and resets, are not covered.
The column's own placed netlist passed the same check, and both levels passed
it again after r08_read_flops_at_pins.
The tool's own lines are kept in ``tools/README.rst``.
