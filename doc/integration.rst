Integration notes
=================

Narwhal-BPR is delivered as one hard block for the chip's top level.
This page lists what the chip team needs to place, connect, time and test it.
Ports, registers and records are specified in the interface page.

Placement and pins
------------------

The block is a rectangle with an aspect ratio of 1.6, long side east-west.
The ADC port, ``sclk`` and the test ports sit on the west edge next to the
south-west corner, facing the ADC.
The readout stream, the register port, ``cclk`` and ``rst_n`` sit on the
north edge.
Signals use Metal1 to Metal5 inside the block.
TopMetal2 is free for the chip above the block.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and
``VSS``.
The chip connects them from TopMetal2.
The static IR drop limit of 3% per rail is shared between levels: 2% in the
block's own grid and 1% inside each accumulator column.
The chip's grid above the block's pins is outside that share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - insertion delay inside the block, controller included
   * - ``sclk``
     - 7.5 ns
     - forwarded by the ADC at the south-west corner
     - at most 3.0 ns
   * - ``cclk``
     - 10.0 ns
     - chip system clock, north edge
     - at most 2.7 ns
   * - ``tclk``
     - 40.0 ns
     - test pad
     - not balanced against the functional clocks

``sclk`` and ``cclk`` are asynchronous; the block has no path that needs them
related.
The ADC port is timed against the ``sclk`` pin: data changes no sooner than
0.5 ns and settles no later than 3.4 ns after ``sclk`` rises at the pin.
The readout and register ports are timed against ``cclk`` at the block's
mean register clock arrival, with 5.0 ns and 4.5 ns of external delay.

Reset
-----

``rst_n`` is asynchronous and low for at least 40 ns.
Each domain leaves reset two edges of its own clock after ``rst_n`` rises.
The chip's reset controller must keep ``rst_n`` high in ``shift`` and
``capture``.

Test
----

Eight scan chains are brought out on ``scan_in[7:0]`` and ``scan_out[7:0]``:
chains 0 to 6 in the ``sclk`` domain and chain 7 in ``cclk``.
``scan_out`` is 0 outside ``shift``.
The tester's protocol:

- ``test_mode`` is set to 1 while ``scan_en`` is 0, one ``tclk`` cycle before
  the first shift.
- ``test_dom`` is set at least one ``tclk`` cycle before ``scan_en`` falls.
- After ``scan_en`` falls, it stays low for at least four ``tclk`` cycles.
  The domain named by ``test_dom`` receives exactly two functional pulses in
  that time; the other receives none.
- One ``tclk`` cycle passes after each change of ``scan_en`` before the next
  shift edge.

Hand-off views
--------------

``make handoff`` builds the views from the routed database of each level:
GDS, LEF abstract, Liberty at the slow, typical and fast corners, the final
netlist, SPEF at the slow and fast corners, and the SDC of each mode
(``func``, ``shift``, ``capture``).
The runs table in the repository names the run that made them.
