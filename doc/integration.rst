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

``make handoff`` builds the views from the routed database of each level in ``build/handoff/``:

- ``<level>.gds``; the top's holds the four columns.
- ``<level>.lef``, the abstract.
- ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``, each corner timed in a session of its own.
- ``<level>.v``, the final netlist.
- ``<level>_slow.spef`` with max RC and ``<level>_fast.spef`` with min RC.
- ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_capture.sdc``.
- ``manifest.tsv``: every file with its size in bytes and its SHA-256.

Each corner's parasitics follow the sign-off's: one extraction by the platform's rules, with the capacitance scaled
by 1.12 at slow (max RC) and by 0.88 at fast (min RC), the resistance unchanged.
Each Liberty corner is timed on the parasitics of its own RC corner, typical on the nominal ones.
The Liberty models the functional mode with ``scan_en`` left free, so the scan paths stay in it for shift at the
chip.
Its setup and hold constraints include the 5% derates of the constraints; its clock-to-output arcs do not, and the
chip's own derate applies to them.

Each SDC is written from a session in which its mode is the only one and owns the scenes of the slow and the fast
corner before its constraints are read.
The SDC stands alone: it sources no file, and every port budget counts from a reference pin of the routed tree.
The ADC port counts from the ``sclk`` pin in ``func`` and ``capture``, as the Clocks section gives.
The reference pin is the register clock pin nearest the mean arrival at both corners at once.
The sign-off chooses it per corner, so its pin can differ from the hand-off's by a register of the same tree.

``make handoff-check`` reads each view back once in the tool that uses it, and fails on any problem:

- Link: the timer links a stand-in of the level above, with the level by its LEF and Liberty at each corner, and the
  top's netlist with the column's views; every port of the netlist is a pin of the LEF and of the Liberty, with the
  same direction, and every instance has a Liberty cell.
- Constraints: each mode's SDC against the level's netlist at slow; no object that matches nothing, no endpoint without
  a late path, no port delay without a reference pin but the ADC's, no combinational loop, no stray generated clock,
  no register pin on two clocks.
  In ``func`` and ``capture`` ``tclk`` is held at 0, so the ``test_dom`` flops of the clock controllers and the first
  stage of their synchronizers are timed in ``shift`` alone.
- GDS: one top cell of the level's name, shapes on the kit's layers only, Activ to TopMetal1 present, nothing on
  TopVia2 or TopMetal2, the outline of the abstract, 10 SRAMs and 4 columns at the top and 2 SRAMs in the column.
- Abstract: every signal pin on the edge, span and layers of the Floorplan specification's port edges and column
  geometry, Metal1 to Metal5 obstructed over the whole block, nothing obstructed above, and ``VDD`` and ``VSS`` as
  vertical TopMetal1 straps of 2.2 um on the 76.8 um pitch without a gap.
- Manifest: every file listed, none unlisted, sizes and SHA-256 as listed.

``make handoff-check-bad`` plants one fault per check in a copy of a column view and passes only when each check
fails for that fault: a port that does not exist, the shift budgets without reference pins (as a mode read beside
another, on an ideal tree, gives them), an output without a delay, a Liberty without a pin, a missing Liberty file,
a pin on the west edge, a supply pin on Metal5, Metal3 left open, a renamed top cell, and a netlist changed after
its manifest.

``make liberty-vs-signoff`` prints the hand-off Liberty against the level's own sign-off timing on the worst path of
each port group, setup at slow and hold at fast, from the reports of ``signoff run ... --only slack``.
The runs table in the repository names the run that made them.
