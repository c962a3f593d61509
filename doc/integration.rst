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

The SPEF files are the level's sign-off parasitics: one extraction on the kit's cut resistances, with the capacitance
scaled by 1.12 at slow (max RC) and by 0.88 at fast (min RC), the resistance unchanged.
``make handoff`` takes them from the sign-off folders ``HANDOFF_SIGNOFF_TOP`` and ``HANDOFF_SIGNOFF_COLUMN``, a whole
run or one with ``--only slack``, and stops where that sign-off read another layout than the level's.
``HANDOFF_TOP_BUILD`` names the top's routed folder, ``build/bpr_top`` by default.
Each Liberty corner is timed on the sign-off parasitics of its own RC corner, typical on the nominal ones.
Each is written from the constraints without ``set_driving_cell``, so the chip's own drivers count once.
The top's Liberty models ``func`` with ``scan_en`` left free, so the scan paths stay in it.
The port paths of ``capture`` are those of ``func``, and the Liberty holds there too.
It does not model ``shift``: there both trees run on ``tclk``, which has no arc in it.
The column's Liberty models ``func``, ``capture`` and ``shift``, since its ``clk`` carries ``sclk`` or ``tclk``.
Every arc carries the 5% derates of the constraints.
``write_timing_model`` derates setup and hold; ``make handoff`` scales the clock-to-output, combinational and clock
tree delays by 0.95 early and 1.05 late.
A chip derate on the block's arcs counts that variation twice.
The arcs count from the clock at the block's pin with the clock propagated; with an ideal clock the timer takes the
clock tree path arcs off them.
Each setup, hold, recovery and removal constraint is 10 ps larger, each late delay 5 ps longer and each early delay
5 ps shorter, for the model's timer (Timing model check).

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

``make liberty-vs-signoff`` compares each level's hand-off Liberty with the level's own sign-off timing.
For each mode that the Liberty models, at slow and at fast, it times the worst path of each port group and data edge
in full, on the libraries, database, parasitics and constraints of sign-off's own session.
Each such slack must equal sign-off's to 1 ps, or the comparison fails.
From the path it takes setup and hold at each input and the late and early clock-to-output at each output, counted
from the clock at the block's clock pin, after sign-off's ``sg13g2_buf_4``, without the uncertainty.
The Liberty figure is the arc of the same kind and edges at the path's clock and data transitions, and at the 20 fF
load plus the pin's own capacitance, as a timer adds them.
The pessimism is the Liberty figure minus sign-off's, and sign-off's minus the Liberty's for early clock-to-output.
A pessimism under -5 ps fails the comparison.
``make liberty-vs-signoff-bad`` lowers the column's fast hold at ``rd_en`` by 0.05 ns in a copy of the views and
passes only when the comparison fails on that arc alone.

The table gives the pessimism of the views of commit 4bfea49, written from the release 1.0 layouts (commit b4dd331),
as the comparison of commit 8707b39 read them against ``signoff run ... --only slack`` in ``build/so_slack_top`` and
``build/so_slack_col``.
Each range covers the group's ports and the modes: ``func`` and ``capture`` at the top, ``func``, ``capture`` and
``shift`` in the column.
The last column gives the release 1.0 views, compared the same way against the same sign-off, slow then fast.

The views of release 1.1, written from the ECO'd top and the column of commit a46b40d against the whole sign-off of
run r24, were compared the same way in run r25.
Every range of the top is within 1 ps of the table's (``reg_*`` input setup at fast +0.008 to +0.012 ns, ``reg_ack``
and ``reg_rdata`` early at fast +0.003 ns), the column's ranges are the table's, and no arc is better than
sign-off: the pessimism is +0.000 to +0.017 ns at the top and +0.004 to +0.041 ns in the column.

.. list-table::
   :header-rows: 1

   * - level
     - port group
     - check
     - pessimism, slow
     - pessimism, fast
     - release 1.0 views
   * - ``bpr_top``
     - ``adc_data``, ``adc_rev`` (falling edge)
     - setup
     - +0.000 ns
     - +0.004 ns
     - +0.069 to +0.070; +0.091 to +0.093 ns
   * - ``bpr_top``
     - ``adc_data``, ``adc_rev`` (falling edge)
     - hold
     - +0.017 ns
     - +0.015 ns
     - -0.082 to -0.080; -0.103 to -0.102 ns
   * - ``bpr_top``
     - ``m_axis_tready``
     - setup
     - +0.008 ns
     - +0.008 ns
     - +0.127; +0.117 ns
   * - ``bpr_top``
     - ``m_axis_tready``
     - hold
     - +0.012 ns
     - +0.011 ns
     - -0.134; -0.131 ns
   * - ``bpr_top``
     - ``reg_addr``, ``reg_req``, ``reg_wdata``, ``reg_we``
     - setup
     - +0.008 to +0.013 ns
     - +0.008 to +0.011 ns
     - +0.056 to +0.095; +0.083 to +0.106 ns
   * - ``bpr_top``
     - ``reg_addr``, ``reg_req``, ``reg_wdata``, ``reg_we``
     - hold
     - +0.007 to +0.012 ns
     - +0.008 to +0.012 ns
     - -0.124 to -0.087; -0.125 to -0.107 ns
   * - ``bpr_top``
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - clock to output, late
     - +0.008 ns
     - +0.007 ns
     - -0.277 to -0.271; -0.197 to -0.191 ns
   * - ``bpr_top``
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - clock to output, early
     - +0.004 to +0.005 ns
     - +0.003 to +0.004 ns
     - -0.045 to -0.039; +0.049 ns
   * - ``bpr_top``
     - ``reg_ack``, ``reg_rdata``
     - clock to output, late
     - +0.007 to +0.009 ns
     - +0.007 ns
     - -0.369 to -0.311; -0.214 to -0.200 ns
   * - ``bpr_top``
     - ``reg_ack``, ``reg_rdata``
     - clock to output, early
     - +0.005 ns
     - +0.002 to +0.003 ns
     - -0.054 to -0.037; +0.045 to +0.053 ns
   * - ``bpr_acc_col``
     - every input but ``rst_n``
     - setup
     - +0.009 ns
     - +0.009 ns
     - +0.008 to +0.031; +0.017 to +0.023 ns
   * - ``bpr_acc_col``
     - every input but ``rst_n``
     - hold
     - +0.011 to +0.041 ns
     - +0.011 to +0.023 ns
     - -0.021 to +0.009; -0.027 to -0.014 ns
   * - ``bpr_acc_col``
     - ``rst_n``
     - recovery
     - +0.011 ns
     - +0.016 ns
     - +0.027; +0.028 ns
   * - ``bpr_acc_col``
     - ``rst_n``
     - removal
     - +0.004 ns
     - +0.005 ns
     - -0.018; -0.026 ns
   * - ``bpr_acc_col``
     - ``sum_bins``, ``sum_valid``, ``scan_out``
     - clock to output, late
     - +0.006 to +0.007 ns
     - +0.006 to +0.007 ns
     - -0.106 to -0.072; -0.070 to -0.047 ns
   * - ``bpr_acc_col``
     - ``sum_bins``, ``sum_valid``, ``scan_out``
     - clock to output, early
     - +0.004 ns
     - +0.004 ns
     - -0.064 to -0.039; +0.002 to +0.003 ns

Every figure of the views is between 0 and +0.041 ns pessimistic, and the chip times the block by its Liberty
without a margin of its own.
The typical corner is not compared.

The release 1.0 views were optimistic for four reasons:

- ``write_timing_model`` derates setup and hold, and leaves the clock-to-output, combinational and clock tree arcs
  underated: 5% of every late clock-to-output was missing, 0.16 to 0.21 ns at slow.
- The views' own extraction took the via resistances that ``setRC.tcl`` writes into the database, a tenth of the
  kit's (2 ohm for each via on Via1 to Via4, against 20 ohm), so every tree and wire was fast.
  The ``cclk`` tree to the register port was 0.126 ns early at fast, and its hold 0.125 ns optimistic.
  The same shortfall gave the ADC inputs and ``m_axis_tready`` their hold gaps, and made setup 0.06 to 0.13 ns
  pessimistic.
- With the kit's cut resistances, the flow's extraction still left the top's arcs up to 0.050 ns optimistic
  (``reg_rdata`` late at slow, views of commit 4de3f35), so the views read sign-off's parasitics.
- On sign-off's parasitics and constraints, the model's timer reads the trees slower than sign-off's: 8.7 ps more
  on the 1.86 ns ``sclk`` tree to ``adc_data[22]``'s flop at slow.
  Without margins the ADC setup at slow came out 0.010 ns optimistic.
  The 10 ps and 5 ps margins cover that.

The driving cell and the corner gave no gap: the views are written without ``set_driving_cell``, and each corner is
written in a session of its own, so the fast view's late clock-to-output (1.49 to 1.71 ns) is fast's, not slow's
(3.32 to 4.23 ns).
The earlier comparison counted each input budget from the reference pin's midway latency, where sign-off takes the
early latency for hold and the late one for setup, and it put the ``cclk`` hold figures 0.046 ns high: it showed
0.15 to 0.18 ns where the release views were 0.11 to 0.13 ns optimistic.

``make liberty-vs-signoff`` runs on the views in ``build/handoff/`` and on the sign-off folders ``SIGNOFF_SLACK_TOP``
and ``SIGNOFF_SLACK_COLUMN``, by default those that ``make handoff`` read.

Speed grade S150
----------------

The block comes in two grades with the same outline, ports, pin shapes and pin order, so the chip takes either in
the same slot.
Release 1.1 is the 133 MHz grade, with ``sclk`` at 7.5 ns.
The speed grade S150 runs ``sclk`` at 6.666 ns (150.02 MHz) for the ADC's 600 MS/s part, with release 1.1's
function and every other budget unchanged (interface page, section Speed grade S150).
The grade's frozen check holds its ports, pin shapes, pin order and outline equal to release 1.1's routed layout.

.. list-table:: Views of each grade
   :header-rows: 1

   * - view
     - release 1.1
     - grade S150
   * - top cell (GDS, LEF, Liberty, netlist, SPEF)
     - ``bpr_top``
     - ``bpr_top_s150``
   * - column cell inside the top
     - ``bpr_acc_col``
     - ``bpr_acc_col_s150``
   * - built by
     - ``make handoff`` into ``build/handoff/``
     - ``make s150-handoff`` into ``build/handoff_s150/``
   * - read back by
     - ``make handoff-check``
     - ``make s150-handoff-check``

No view of the grade shares a cell name with release 1.1's views unless its content is equal
(``make s150-cell-names``), so a chip library can hold both grades.
The grade's hand-off renames its top ``bpr_top`` to ``bpr_top_s150`` on copies of the views, and fails if the old
name is left in any of them.
Its Liberty is written on the grade's sign-off parasitics as release 1.1's is, with 15 ps in place of 5 ps on each
delay arc (the column's early clock-to-output read up to 10 ps better than sign-off with 5 ps, run r27).

.. list-table:: ``sclk`` high time at the pin that each grade needs from the ADC
   :header-rows: 1

   * - grade
     - high time
     - from
   * - release 1.1, 7.5 ns
     - 2.976 ns to 5.259 ns (39.7% to 70.1%)
     - the release's sign-off slack (run r24): ADC setup at fast for the lower bound, the half-cycle path out of
       ``capture_rev`` at slow for the upper
   * - grade S150, 6.666 ns
     - 3.000 ns to 3.667 ns (45% to 55%)
     - the grade's constraints, which take 0.333 ns of further uncertainty on every path between opposite edges of
       ``sclk``; sign-off passes with it (runs r29 and r31)

The grade's clock figures, from its clock report on sign-off's parasitics (run r31), count every sink: 5,266 on
``sclk``, the 1,408 inside the four columns and the ten SRAMs among them, and 504 on ``cclk``, in every mode:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``sclk`` insertion, latest sink
     - 2.240 ns
     - 0.998 ns
   * - ``sclk`` insertion, earliest sink
     - 1.710 ns
     - 0.735 ns
   * - ``sclk`` skew, every mode
     - 0.530 ns
     - 0.263 ns
   * - SRAM clock lead over the earliest register (none taken)
     - -0.017 ns
     - -0.021 ns
   * - ADC capture leaf insertion (late by design)
     - 2.004 to 2.240 ns, floor 1.092 ns
     - 0.895 to 0.998 ns, floor 0.804 ns
   * - ``cclk`` insertion, latest sink
     - 2.063 ns
     - 0.977 ns
   * - ``cclk`` skew, every mode
     - 0.365 ns
     - 0.226 ns

The ADC capture flops take ``adc_*`` on the falling edge of the tree's ``sclk``, and the grade sets their leaf late
in the ``sclk`` window with one delay cell each.
A faster tree at the corner is a setup failure of the ADC port, not a gain.
The chip keeps the forwarded ``sclk``'s high time within the grade's range at the block's pin.
The controller simulation of the grade is reported in the page Clock controller results, speed grade S150.

Release 1.3, clock gating
-------------------------

Release 1.3 is release 1.1's function at the 133 MHz grade, ``sclk`` at 7.5 ns, with clock gates in the
accumulator columns.
Its levels are ``bpr_top_lp`` and ``bpr_acc_col_lp``.
It is pin-compatible with release 1.1: the same outline, ports, pin shapes and pin order, so the chip takes it in
release 1.1's slot.
The top's sign-off configuration holds its ports, pin positions, pin order and outline against release 1.1's routed
layout, with no exception.
Every budget of the sections above holds for it unchanged.

.. list-table:: Views of release 1.3 beside release 1.1's
   :header-rows: 1

   * - view
     - release 1.1
     - release 1.3
   * - top cell (GDS, LEF, Liberty, netlist, SPEF)
     - ``bpr_top``
     - ``bpr_top_lp``
   * - column cell inside the top
     - ``bpr_acc_col``
     - ``bpr_acc_col_lp``
   * - built by
     - ``make handoff`` into ``build/handoff/``
     - ``make lp-handoff`` into ``build/handoff_lp/``
   * - read back by
     - ``make handoff-check``
     - ``make lp-handoff-check``

No view of release 1.3 shares a cell name with the views of release 1.1 or release 1.2 unless its content is equal
(``make lp-cell-names``), so a chip library can hold all three.
The hand-off renames the top ``bpr_top`` to ``bpr_top_lp`` on copies of the views, and fails if the old name is
left in any of them.
The column's module carries its cell name already.

Clock gates
~~~~~~~~~~~

Each column clocks 344 of its 350 flops through 61 clock gates, ``sg13g2_slgcp_1``; the four columns hold 244.
The top clocks 2,363 of its ``sclk`` flops through 43 more gates of the same cell, instantiated in the RTL (run r45).
The top's ``cclk`` registers have no clock gate.
Each gate's test enable ``SCE`` takes the block's ``scan_en``.
``scan_en`` = 1 opens every gate, so in ``shift`` every flop of the columns takes every ``tclk`` edge.
``scan_en`` = 1 outside ``shift`` opens every gate as well, and each gated register then loads on every clock edge
whatever its enable.
The chip's test controller holds ``scan_en`` low outside ``shift``: in ``func``, in ``capture`` and while
``test_mode`` is 0.
The gates' enables and test enables are timed inside the block by its sign-off; the Liberty has no arc for them.

Scan
~~~~

Release 1.3 keeps release 1.1's eight chains and their ports: seven in ``sclk``, one in ``cclk``.
The register port's handshake flops (its registered request, its state and ``reg_ack``) are plain flops off the
chains, as the clock controllers' flops are.
In ``shift`` they take their functional inputs on every ``tclk`` edge.
The tester holds ``reg_req`` low in ``shift``, so the port is idle when a capture starts, whatever the chains held.
A read presented in a ``cclk`` capture is then acknowledged on the capture's second edge.
The tester reaches these flops through ``reg_req``.

Power
~~~~~

The power is sign-off's, on the routed top with its four columns, in the bench's ``workload`` run at the typical
corner in ``func``.
The acquisition window is the specification's, 140.0 to 216.8 us of the run, five turns of steady acquisition.
The specification's limit there is 63.4 mW, 80% of release 1.1's 79.31 mW in the same window.
Release 1.1's top gives 64.31 mW over the whole run (run r33).
The table gives each figure with the run that made it.
Over the whole run the top's configuration gives each column the column's own whole-run figure, 2.440 mW, as
``power.macro_mw`` (``make lp-power-whole``).
In the window release 1.3 takes 1.874 nJ a record, 2,560 records at one a slot period (run r45), against release
1.1's 2.379 nJ.

.. include:: integration/power_lp.rst

Hand-off views
~~~~~~~~~~~~~~

``make lp-handoff`` builds the views of both levels in ``build/handoff_lp/``, as ``make s150-handoff`` builds the
grade's:

- ``bpr_top_lp.gds``, with the four columns inside, and ``bpr_acc_col_lp.gds``.
- ``bpr_top_lp.lef`` and ``bpr_acc_col_lp.lef``, the abstracts.
- ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``, each corner timed in a session of its own.
- ``<level>.v``, the final netlist.
- ``<level>_slow.spef`` with max RC and ``<level>_fast.spef`` with min RC.
- ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_capture.sdc``.
- ``manifest.tsv``: every file with its size in bytes and its SHA-256.

The Liberty of each corner is written on the level's sign-off parasitics with sign-off's 5% derates, as the grade's
is.
The top takes the grade's margins: each delay arc 15 ps wider and each check 20 ps wider.
The column takes 25 ps on both: with the grade's 10 ps and 15 ps its setup read up to 14 ps and its early
clock-to-output up to 8 ps better than sign-off at slow, at registers behind clock gates and at a gate's enable.
``make lp-liberty-vs-signoff`` holds each level's Liberty to its sign-off in every port group and mode at slow and
fast.

.. list-table:: Hand-off Liberty against sign-off, pessimism over every port group, check and mode at slow and fast (run r46, against run r45's sign-off)
   :header-rows: 1

   * - level
     - modes
     - port groups and checks
     - pessimism
   * - ``bpr_top_lp``
     - ``func``, ``capture``
     - 96
     - +0.006 to +0.032 ns
   * - ``bpr_acc_col_lp``
     - ``func``, ``capture``, ``shift``
     - 144
     - -0.002 to +0.057 ns

The hand-off's column Liberty is not the column view that the top's layout and sign-off read, which keeps the
grade's margins.

The SPEF files are sign-off's extraction with one line changed: ``*DATE`` reads ``"00:00:00 Thursday January 1,
1970"``, the Unix epoch, which stands for no date.
Sign-off's extraction writes the time of its run there, so two hand-offs of one layout would differ in that line
alone.
With the fixed date a rebuild of the views repeats the SHA-256 of every file.
``make lp-handoff-check`` reads the date line of each SPEF file back with the other views.
Release 1.1's and release 1.2's SPEF files keep the extraction's date.

Releases 1.4 and 1.4.1: spare cells and the metal-only change
-------------------------------------------------------------

Release 1.4 (``bpr_top_sp``) is release 1.3's top laid out again with 32 spare cell clusters in its base layers.
Release 1.4.1 (``bpr_top_sp_meco``) is release 1.4's routed database with ``STATUS`` [6] ``addr_error`` and ``ID``
revision 0x03, made in metal and via layers only (interface page).
Both take release 1.1's slot in the chip: outline, ports, pin shapes and pin order are release 1.1's (sign-off
``frozen`` of ``bpr_top_sp`` against release 1.1's routed DEF, and of ``bpr_top_sp_meco`` against release 1.4's).
Both hold four ``bpr_acc_col_lp`` columns from release 1.3's build, unchanged.
A chip that holds release 1.4 takes release 1.4.1 as new metal and via masks over the same base.

The column carries no spares.
A change inside the column still needs a new base.

Spare map
~~~~~~~~~

Each cluster holds 2 ``sg13g2_sdfrbp_1``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 2 ``sg13g2_inv_1``, 1
``sg13g2_a21oi_1``, 1 ``sg13g2_o21ai_1``, 1 ``sg13g2_mux2_1``, 1 ``sg13g2_xor2_1``, 1 ``sg13g2_buf_4``, 1
``sg13g2_dlygate4sd3_1``, a tie-high, a tie-low and a spare clock gate ``sg13g2_slgcp_1``.
Every spare instance is named ``spare_xIIyJJ_CELL_K``: tile column ``II`` and row ``JJ`` of 175 um tiles from the
core's corner, its cell and its index.
In the base, inputs sit on the cluster's ties, outputs are open, and both flops sit behind the cluster's gate, whose
``GATE`` and ``SCE`` are on the tie-low; the flops take their domain's reset and ``scan_en``.
The maps are generated by ``make sp-maps`` from each release's routed DEF.

.. include:: integration/spare_map_1_4.rst

After release 1.4.1:

.. include:: integration/spare_map_1_4_1.rst

The next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The next change follows release 1.4.1's stages, on release 1.4.1's routed database as its base:

1. Write the change as a patch of RTL and bench, applied after the earlier patches in a copy, and synthesize it
   (``make meco-src meco-synth``); prove the synthesis equal to the patched RTL (``make meco-eqcheck``).
2. Write the delta as gates on the spare types over base nets that carry the needed functions; find each such net by
   its truth table over the flops it depends on, which proves it (``scripts/meco_delta.py``); map each gate to the
   nearest unused spare of its type, a function without a spare of its type from ``nand2``, ``nor2`` and ``inv``.
3. A new flop is a spare flop of its domain: move its cluster gate's ``GATE`` to the cluster's tie-high, move the
   cluster's other flop's clock pin to the tie-low, and join the domain's chain by moving ``SCD`` pins.
   Each spare flop's reset and ``scan_en`` are connected already.
4. Move the pins in the routed database, no cell added, removed, moved or resized (``make meco-netlist``), and prove the
   netlist equal to the patched synthesis before any route (``make meco-equivalence``, with its miswired bad case).
5. Route the nets on moved pins with every other net held as fixed metal, antennas bridged in metal
   (``make meco-route``); the held check compares every other net's wiring with the base's DEF.
6. Count the nets routed again before sign-off and set the ``nets_rerouted`` goal from the count; sign off with
   ``[frozen]`` keeping ``base_layers``, ports, pins, pin order and outline against the base's routed DEF.
7. Run the own checks (``make meco-checks``): clock report with the new flops counted, scan flush with the new chain
   map, the timing of every changed net in every mode at slow and fast.

The used spare outputs lose their ``Metal2`` blockage in step 4, so that the route reaches them.
Every spare pin of release 1.4's base keeps a free ``Via1`` landing (``make spare-access``), so no base net had to be
routed again to free a pin in release 1.4.1.

Hand-off views
~~~~~~~~~~~~~~

``make sp-handoff`` builds the views of both releases in ``build/handoff_sp/``, as ``make lp-handoff`` builds release
1.3's:

- ``bpr_top_sp`` and ``bpr_top_sp_meco``: the GDS with the four columns inside, the abstract, the Liberty at slow,
  typical and fast, the netlist, the SPEF at slow (max RC) and fast (min RC) dated at the Unix epoch, and the SDC of
  each mode.
- ``bpr_acc_col_lp``: release 1.3's column views under release 1.3's name, equal byte for byte to release 1.3's.
- ``manifest.tsv``: every file with its size in bytes and its SHA-256.

Each top's Liberty is written on its own sign-off parasitics with release 1.3's derates and top margins.
The hand-off renames the top ``bpr_top`` to ``bpr_top_sp`` or ``bpr_top_sp_meco`` on copies of the views.
It stops where a sign-off read another layout than the build's or another column than the one handed off.
It stops where release 1.4.1's sign-off started from another base than the release 1.4 handed off.
``make sp-handoff-check`` reads every view back, the column linked in each top.
``make sp-cell-names`` compares the cell names with the views of releases 1.1, 1.2 and 1.3, and release 1.4.1's with
release 1.4's.
``make sp-liberty-vs-signoff`` holds each top's Liberty to its sign-off.

Run r52 handed off release 1.4 (``make sp-handoff SP_HANDOFF_LEVELS=bpr_top_sp``) on run r48's layout and sign-off:

- Views: 22 files. A second hand-off, and one that wrote the column's views afresh, gave every file the same SHA-256.
- Read back: every view of ``bpr_acc_col_lp`` and ``bpr_top_sp``, and the column linked in the top at slow, typical
  and fast.
- Cell names: 209 names shared with release 1.1, 205 with release 1.2 and 214 with release 1.3, each with equal
  content.
- Liberty against sign-off: +0.005 to +0.032 ns of pessimism over 96 port groups and checks in ``func`` and
  ``capture`` at slow and fast; the least, +0.005 ns, is the ADC setup at slow.

The views of the earlier releases were built for run r52 by their own targets, with no layout run.
Release 1.1's, from this build's sign-off folders, have run r34's SHA-256 but for the ``*DATE`` line of the four SPEF
files.
Release 1.2's, from run r33's sign-off folders, have run r34's SHA-256.
Release 1.3's, from run r45's sign-off folders, have run r46's SHA-256.

Run r53 handed off both releases (``make sp-handoff sp-handoff-check sp-cell-names sp-liberty-vs-signoff`` with
``SP_HANDOFF_BUILD_MECO`` and ``SP_HANDOFF_SIGNOFF_MECO`` naming run r51's build and sign-off folders of
``bpr_top_sp_meco``; release 1.4 from the main build, whose layout equals run r51's byte for byte):

- Views: 33 files; the manifest and the six SPEF date lines read back.
- Guards: each sign-off's DEF is its build's layout; release 1.4's sign-off read the 6 column files handed off, release
  1.4.1's the same 6 and release 1.4's base.
- Read back: every view of the column and both tops, each top linked at slow, typical and fast with 198 ports, the
  column linked in each top.
- Cell names: release 1.4.1 shares 209 names with release 1.1, 205 with release 1.2, 214 with release 1.3 and 219 with
  release 1.4, each with equal content; release 1.4's figures are run r52's again.
- Liberty against sign-off: +0.005 to +0.032 ns of pessimism over 96 port groups and checks in ``func`` and
  ``capture`` at slow and fast, for each top.

Release 1.5.1: the record tags and the bank reset
-------------------------------------------------

Release 1.5.1 (``bpr_top_sp-fix``) is release 1.4.1's function with four defects mended (specification, Releases 1.5
and 1.5.1), laid out anew: every layer is new, so a chip that holds release 1.4, 1.4.1 or 1.5 takes release 1.5.1 as a
full set of masks.
It takes release 1.1's slot in the chip: outline, ports, pin shapes and pin order are release 1.1's (sign-off
``frozen`` of ``bpr_top_sp-fix`` against release 1.1's routed DEF, cut to its outline, rows and pins).
It holds four ``bpr_acc_col_lp`` columns from release 1.3's build, unchanged.
Its ports, clocks, modes and port budgets are release 1.4.1's; its ``ID`` reads revision 0x03, as release 1.4.1's
and 1.5's.

Inside the block the tap banks and the columns take the banks' clock and the bank reset (specification, Releases 1.5
and 1.5.1): after ``rst_n`` falls the banks take the first ``sclk`` edge, which makes the access in flight whole, no
edge at the second and third, and edges with no access from the fourth; the tap banks' first read after a reset
comes two ``sclk`` cycles after the domain leaves reset.
At the block's ports reset behaves as in release 1.4.1 (interface page, Resets).

It carries release 1.4's spare plan with a cluster in every tile that its cells cover to 32% or more, 30 clusters
placed on its own placement:

.. include:: integration/spare_map_1_5_1.rst

A metal-only change on release 1.5.1 follows release 1.4.1's stages with release 1.5.1's routed database as its base.
Release 1.5.1 has no hand-off views yet.
