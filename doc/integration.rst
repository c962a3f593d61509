Integration notes
=================

Narwhal-BPR is delivered as one hard block, ``bpr_top``, for the chip's top
level.
The block holds its four accumulator columns and its ten SRAMs.
This page gives what the chip team needs to place, connect, time and test it.
Ports, registers and records are specified in the interface page.

The tables of pins, supplies, clock figures and port timing are generated
by ``make integration-tables`` from the routed layout, the clock report and
the block's sign-off timing.
Each table names the run and the commit of the layout that it reads.
The controller simulation on the routed block is reported in the Clock
controller results page.

Placement and pins
------------------

The block is a rectangle with an aspect ratio of 1.6, long side east-west.
The ADC port, ``sclk`` and the test ports sit on the west edge next to the
south-west corner, facing the ADC.
The readout stream, the register port, ``cclk`` and ``rst_n`` sit on the
north edge over the spine.
The east and south edges have no pins.
The table gives each port or bus with its edge, layer and span along the edge.
The LEF abstract of the hand-off views gives the exact shape of every pin.

.. include:: integration/pins.rst

Supplies and grid
-----------------

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and
``VSS``, 2.2 um wide at a pitch of 76.8 um.
Each strap runs from the south to the north edge of the core.
Over the four columns the straps continue as wiring of the block, and the
pin shapes of the routed layout stop at the columns' edges.
The table counts such straps as straps in two pieces.
Metal5 straps over each SRAM join its supply pins to the TopMetal1 straps.

.. include:: integration/supplies.rst

TopMetal2 belongs to the chip.
The chip feeds the block from TopMetal2 through vias onto the TopMetal1
straps, over their whole length.
The static IR drop limit of 3% per rail is shared between levels, 2% in the
block's own grid and 1% inside each accumulator column.
The chip's grid above the block's pins is outside that share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - entry
     - source
   * - ``sclk``
     - 7.5 ns
     - west edge, next to the south-west corner
     - forwarded by the ADC with its data
   * - ``cclk``
     - 10.0 ns
     - north edge, over the spine
     - the chip's system clock
   * - ``tclk``
     - 40.0 ns
     - west edge, with the test ports
     - the test pad

The pin table above gives the position and layer of each clock pin.
``sclk`` and ``cclk`` are asynchronous, and the block has no path that needs
them related.
``tclk`` runs in ``shift`` and ``capture`` alike.
In ``func`` it is not used and may stand still.

The insertion delay runs from the clock pin, through the clock controller, to
every register and SRAM clock pin of the domain, the columns' included.
The specification's limits are 3.0 ns on ``sclk`` and 2.7 ns on ``cclk``,
with 0.6 ns of skew in each domain.
In ``shift`` the figures run from the ``tclk`` pin to the tree's sinks and
from the domain's own pin to the controller's flops.

.. include:: integration/clocks.rst

The readout, register and scan ports are timed against the block's mean
register arrival, measured from the clock pin.
The chip balances the clock of its own registers on these ports to that
arrival, so that the budgets of the next section hold as written.
The ADC port is timed against the ``sclk`` pin itself, since the ADC
launches its data with the clock that it forwards.

.. include:: integration/references.rst

Port timing
-----------

The budgets are the delays outside the block that the block's sign-off
applied, at every corner.
An input's budget is the time from the reference to the data at the pin.
An output's budget is the time that the chip needs after the pin.
The minimum input delay and the minimum output delay are the hold budgets.
The slacks are the block's own, from its sign-off timing with the
accumulator columns by their timing models.

.. include:: integration/ports.rst

``rst_n`` and, outside ``shift``, ``scan_in`` have no clock at the block.
Their paths are bounded to one ``sclk`` period without clock latency, in
place of a setup or recovery check against a clock.
``test_dom`` is timed on ``tclk`` in ``shift`` only.
In ``func`` and ``capture`` its one load is the controllers' ``tclk`` flop,
which ``tclk`` does not clock there.

Resets
------

``rst_n`` is asynchronous and active low.
It must stay low for at least 40 ns, four ``cclk`` cycles.
Both domains clear at once when it falls.
Each domain leaves reset two edges of its own clock after ``rst_n`` rises.
A domain whose clock is stopped stays in reset until its clock runs.
The chip's reset controller keeps ``rst_n`` high in ``shift`` and
``capture``, and pulses it once after ``test_mode`` falls.
The tap and accumulator banks keep their contents through a reset.
The host loads the taps again after each test, since shift and capture
leave the banks undefined.

Test
----

Eight scan chains are brought out on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 are in the ``sclk`` domain and chain 7 in ``cclk``.
Each accumulator column sits inside one of chains 1 to 4.
``scan_out`` is 0 outside ``shift``.
The specification's Floorplan section, under Scan, gives each chain's length.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks of both domains
   * - ``func``
     - 0
     - 0
     - ``sclk`` and ``cclk``, every edge
   * - ``shift``
     - 1
     - 1
     - ``tclk``
   * - ``capture``
     - 1
     - 0
     - two functional pulses in the domain that ``test_dom`` names, none in the other

``test_dom`` = 0 names ``sclk`` and ``test_dom`` = 1 names ``cclk``.
The tester keeps to the sequence below.

- ``tclk`` runs in ``shift`` and ``capture``, since the controllers sample ``scan_en`` and ``test_dom`` on its falling edge.
- ``test_mode`` changes only while ``scan_en`` is 0, and the next shift edge comes one ``tclk`` cycle later.
- ``test_mode`` changes at least 1 ns away from every rising edge of ``sclk`` and ``cclk``, since it reaches the clock gates' enables with no synchronizer.
- ``scan_en`` changes while ``tclk`` is high, within 16 ns of its rising edge.
- One whole ``tclk`` cycle follows each change of ``scan_en`` before the next shift edge.
- ``test_dom`` changes only while ``scan_en`` is 1, and at least one ``tclk`` cycle before ``scan_en`` falls.
- ``scan_en`` stays 0 for at least four ``tclk`` cycles, 160 ns, in each capture.
- ``rst_n`` stays 1 in ``shift`` and ``capture``.

The two functional pulses of a capture are the fourth and fifth rising edges
of the domain's clock after the falling edge of ``tclk`` that sees
``scan_en`` low.
They end within 37.5 ns on ``sclk`` and 50 ns on ``cclk`` of that edge.

Keep-outs
---------

The block uses every routing layer from Metal1 to TopMetal1 inside its
outline, as the supply table above lists.
The chip routes nothing over the block below TopMetal2 and places no cell
inside the outline.
The LEF abstract of the hand-off views gives the block's obstructions.
The chip's wires reach the signal pins from outside the outline, on the
pin's own layer.
No pin lies on the east or south edge.

What the chip provides
----------------------

- ``sclk`` from the ADC, forwarded with its data, at the west edge next to the ADC port.
- ``cclk`` at the north edge, and the chip's registers on the readout and register ports clocked at the block's mean register arrival.
- ``tclk``, ``test_mode``, ``scan_en``, ``test_dom`` and ``scan_in`` from the test pads, and ``scan_out`` to them, within the test port budgets.
- ``rst_n`` from the chip's reset controller, low for at least 40 ns, high in ``shift`` and ``capture``.
- Drivers on every input no weaker than ``sg13g2_buf_4``, and at most 20 fF of load on every output, as the block's sign-off assumed.
- The supply from TopMetal2 onto every TopMetal1 strap, within the chip's share of the IR drop.
- ``m_axis_tready`` and the register port's handshake as the interface page gives them.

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

Timing model check
------------------

The hand-off Liberty was compared with each level's own sign-off timing on
the worst path of each port group, setup at slow and hold at fast, in
``func`` (run r19, layout of commit b4dd331, ``make liberty-vs-signoff`` on
the reports of that run's whole sign-off).
The sign-off figure is the port's required time or clock-to-output as the
sign-off timed it with extracted parasitics and 5% OCV, and the Liberty
figure is the table value at the same transitions and a 20 fF load.
The difference is Liberty minus sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - port group
     - setup, slow
     - hold, fast
     - clock to output, slow
     - clock to output, fast
   * - ``bpr_top``
     - ``adc_data``, ``adc_rev`` (falling edge)
     - +0.120 to +0.121 ns
     - -0.120 to -0.123 ns
     - 
     - 
   * - ``bpr_top``
     - ``m_axis_tready``
     - +0.034 ns
     - -0.176 ns
     - 
     - 
   * - ``bpr_top``
     - ``reg_addr``, ``reg_req``, ``reg_wdata``, ``reg_we``
     - -0.072 to +0.026 ns
     - -0.149 to -0.181 ns
     - 
     - 
   * - ``bpr_top``
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - 
     - 
     - -0.185 to -0.198 ns
     - -0.098 to -0.101 ns
   * - ``bpr_top``
     - ``reg_ack``, ``reg_rdata``
     - 
     - 
     - -0.224 to -0.281 ns
     - -0.093 to -0.100 ns
   * - ``bpr_acc_col``
     - every input
     - +0.006 to +0.037 ns
     - -0.007 to -0.057 ns
     - 
     - 
   * - ``bpr_acc_col``
     - ``sum_bins``, ``sum_valid``, ``scan_out``
     - 
     - 
     - -0.061 to -0.085 ns
     - -0.013 to -0.015 ns

A negative late clock-to-output or a negative hold figure makes the Liberty
optimistic for the chip.
The clock-to-output arcs of the Liberty carry no OCV derate, so the chip
applies its own 5% derate to them.
With it the late gaps at slow fall from 0.19 to 0.28 ns to 0.04 to 0.09 ns
(``m_axis_tdata[37]`` 3.144 ns x 1.05 = 3.301 ns against 3.342 ns,
``reg_rdata[18]`` 3.852 ns x 1.05 = 4.045 ns against 4.134 ns); the rest
was not traced.
The top's hold figures at fast are 0.15 ns to 0.18 ns optimistic on the
``cclk`` inputs, and that gap is not explained: the chip keeps 0.2 ns of
hold margin on those ports when it times against the Liberty.
Where a port has no path in the sign-off's reports, its driver delay and
transition are taken from the clock port, an estimate of about 0.03 ns.
Shift and capture were not compared.

``make liberty-vs-signoff`` prints the hand-off Liberty against the level's own sign-off timing on the worst path of
each port group, setup at slow and hold at fast, from the reports of ``signoff run ... --only slack``.
The runs table in the repository names the run that made them.
