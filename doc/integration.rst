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

``make handoff`` builds the views from the routed database of each level:
GDS, LEF abstract, Liberty at the slow, typical and fast corners, the final
netlist, SPEF at the slow and fast corners, and the SDC of each mode
(``func``, ``shift``, ``capture``).
The runs table in the repository names the run that made them.
