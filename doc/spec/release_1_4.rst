Release 1.4 and release 1.4.1
=============================

Release 1.4 puts spare cells into the base layers of release 1.3's top.
With spare cells, a change found after tape-out costs new metal masks, not a new base.
Releases 1.0 to 1.3 carry no spare cells, so every change so far needed new cells.
Release 1.4.1 makes one register change on release 1.4's routed database, in metal and via layers only.
Both releases keep release 1.3's clocks, slot in the chip and pins.
Release 1.4's logic is release 1.3's.
The figures of release 1.4 on this page are from its build by the stages of ``tools/sp.mk`` and from its own checks.
The trial's figures are from run r47.
The figures of release 1.4.1 are from the stages ``meco-plan`` to ``meco-final`` on release 1.4's build.

Levels and sources
------------------

.. list-table:: Levels of releases 1.4 and 1.4.1
   :header-rows: 1

   * - release
     - configuration
     - module
     - what it is
     - column
   * - 1.4
     - ``bpr_top_sp``
     - ``bpr_top``
     - release 1.3's top with spare cell clusters, its logic unchanged: the base
     - ``bpr_acc_col_lp``, read from release 1.3's build unchanged
   * - 1.4.1
     - ``bpr_top_sp_meco``
     - ``bpr_top``
     - ``STATUS[6]`` ``addr_error`` and ``ID`` revision 0x03, made on ``bpr_top_sp``'s routed database in metal and
       via layers only
     - the same

Each configuration includes the locked limits of its own name.
Both keep every limit and goal of ``bpr_top_lp``: clocks, uncertainty, port budgets, layers, IR share, outline and
throughput.
Both keep the power goal of at most 63.4 mW in the acquisition window, for the top with its four columns in ``func``
at ``typ_1p20V_25C``.
Both are pin-compatible with release 1.1, as release 1.3 is: ports, pin shapes, pin order and outline.

The spares are added in layout, so the base's ``synth.v`` is release 1.3's byte for byte.
``tools/eqcheck_meco.sh`` proves the base's own routed netlist equal to release 1.3's synthesis: EQUIVALENT.
Sign-off's ``equiv`` check compares the base's layout with its ``synth.v``, release 1.3's, as well.
The RTL of release 1.4.1 is release 1.3's with one more patch of RTL and bench, ``meco/addr_error.patch``.
``make meco-src`` applies it after release 1.3's patch, in a copy, for ``bpr_top_sp_meco`` only.

The column carries no spares.
A change inside the column still needs a new base.

Spare cell clusters
-------------------

.. list-table:: One spare cell cluster
   :header-rows: 1

   * - cell
     - count
     - role
   * - ``sg13g2_sdfrbp_1``
     - 2
     - scan flop with reset
   * - ``sg13g2_slgcp_1``
     - 1
     - spare clock gate of the cluster's two flops
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - logic
   * - ``sg13g2_buf_4``
     - 1
     - buffer
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - delay cell
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - the cluster's constant inputs

A cluster holds 17 cells in 304.82 um2.
The architecture's mix is 16 cells in 273.97 um2, and the spare clock gate adds 30.84 um2.
A cluster lies in two rows: the two flops and the gate in one, the 14 small cells in the other.
One free site separates neighbouring cells, so that each pin has tracks beside its neighbours' pins.
An ECO's timing repair uses the spare buffers and delay cells only.

Every spare instance is named ``spare_xIIyJJ_CELL_N``.
``II`` and ``JJ`` are its tile's column and row, counted from the core's lower-left corner.
``CELL`` is its cell without the library prefix, and ``N`` its index among that cell's copies in the cluster.
A cluster's tie nets are ``spare_xIIyJJ_lo`` and ``spare_xIIyJJ_hi``, and its gated clock is ``spare_xIIyJJ_gclk``.

Connections in the base
-----------------------

.. list-table:: Pins of a spare cluster in the base
   :header-rows: 1

   * - pins
     - net
   * - flops' ``D`` and ``SCD``, gate's ``GATE`` and ``SCE``, every input of ``nand2_1``, ``nor2_1`` and ``inv_1``
     - the cluster's tie-low
   * - every input of ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_4`` and ``dlygate4sd3_1``
     - the cluster's tie-high
   * - gate's ``CLK``
     - the clock of the cluster's domain
   * - flops' ``CLK``
     - the gate's ``GCLK``
   * - flops' ``RESET_B`` and ``SCE``
     - the reset and ``scan_en`` nets of the nearest scan flop of the domain that takes the domain's reset
   * - every output but the ties' and the gate's
     - none: open

A domain's reset is the root net that most of the domain's scan flops take through buffers: the synchronized reset.
The spare flops take their reset and ``scan_en`` in the base, so an ECO never adds a load to those nets.
The spare flops are on no scan chain.
Every spare instance and every tie net is marked do-not-touch, so that repair leaves them as placed and connected.

The closed gate holds both flops' clocks in the base: its ``GATE`` and ``SCE`` are on the tie-low.
A gate that drives six registers or fewer is a leaf of release 1.3's clock tree, and so is each spare gate.
The tree reaches a leaf gate earlier by the gate's own delay, as it reaches release 1.3's gates.
The gate's clock pin is therefore a timed sink of the built tree in the base, and its flops hang on a routed clock net
from its output.
While the gate is closed the timers see a constant there, so the spare flops take no clock edge and are not timed.
An ECO opens a gate by moving its ``GATE`` to the cluster's tie-high, a data pin.

Placement of the clusters
-------------------------

``flow/sp/spares.tcl`` (``make spares-bpr_top_sp``) reads release 1.3's placed database.
The floorplan, macros, power grid and scan plan are therefore release 1.3's.
The stage adds the clusters, fixes them, and legalizes the other cells around them.
Release 1.3's clock tree, route and repair stages then run unchanged on the level's own build folder.

* The core is cut into tiles of 175 um from its lower-left corner.
* A tile takes one cluster when its placed standard cells cover 30% of its area.
* The cluster goes on the free rows nearest the tile's middle, clear of macros and fixed cells.
* A tile that reaches within 150 um of the register port's centre takes its cluster at its point nearest that centre.
* The stage prints "the register port's 182 scan flops centre on (951.0, 470.3) um".
* A cluster is ``cclk`` where a quarter or more of its tile's scan flops are on ``cclk``, and ``sclk`` elsewhere.
* The register port, the FIFO's read side and the stream output share their tiles with ``sclk`` logic, whose flops
  outnumber theirs in every tile; hence the quarter.
* The stage fails where the spares take more than 0.35 points of the core, or where fewer than 4 clusters lie within
  150 um of the register port's centre.
  A cluster's distance is that of its first flop's centre.

The base holds 32 clusters, 7 on ``cclk`` and 25 on ``sclk``.
The ``cclk`` clusters are ``spare_x04y02``, ``spare_x05y01``, ``spare_x05y02`` and ``spare_x06y01`` around the
register port, and ``spare_x05y07``, ``spare_x06y07`` and ``spare_x07y07`` beside the stream output in the north strip.

.. list-table:: Clusters within 150 um of the register port's centre
   :header-rows: 1

   * - cluster
     - domain
     - distance (um)
   * - ``spare_x05y02``
     - ``cclk``
     - 14.0
   * - ``spare_x05y03``
     - ``sclk``
     - 66.1
   * - ``spare_x04y02``
     - ``cclk``
     - 82.6
   * - ``spare_x06y02``
     - ``sclk``
     - 94.5
   * - ``spare_x06y03``
     - ``sclk``
     - 114.5
   * - ``spare_x05y01``
     - ``cclk``
     - 117.7
   * - ``spare_x04y01``
     - ``sclk``
     - 143.1

``scripts/spare_map.py`` writes the spare map of a routed level from its DEF and the cell LEF.
It gives every cluster with its tile, place and domain, and its cells used and free.
It fails on a cluster whose cells are not the cluster's mix, or whose gate's clock traces to no clock controller.

Area and utilization
--------------------

.. list-table:: Spare area of the base, the spares stage
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 32: 7 ``cclk``, 25 ``sclk``
   * - spare cells
     - 544
   * - spare area
     - 9,754.2 um2, 0.339 points of the 2.877 mm2 core
   * - budget
     - 0.35 points, 10,069 um2, 33 clusters
   * - starting utilization with spares
     - 53.96%
   * - starting utilization without spares, release 1.3
     - 53.62%
   * - floorplan check's band
     - 52% to 54%
   * - clusters within 150 um of the register port's centre
     - 7, at least 4 required

``make check-floorplan-sp`` runs the floorplan check on the placed base (Floorplan, Checks).
Its starting utilization counts the spares: the base's spare components are added to release 1.3's floorplan DEF.
It prints release 1.3's figure without them beside it.
The outline stays.

Pin access
----------

Every spare pin keeps a free access point on the routed base.
A spare output has no net in the base, so the router may run Metal2 over it.
Each open output therefore gets a Metal2 routing blockage of one Via1 pad, 0.29 x 0.29 um.
The pad lies on the pin's largest Metal1 shape that holds a whole Via1 cut, on a Metal2 track where one crosses it.
The router keeps its spacing to the blockage, so the pad keeps its spacing too.
Only that one pad is held, so that the tie nets still reach the inputs beside it.
Inputs need no blockage: their tie net reaches each of them.
A cluster has 16 open outputs: the flops' ``Q`` and ``Q_N``, and one output of each of the 12 logic cells.

``scripts/spare_access.py`` checks every spare signal pin on the routed DEF (``make spare-access``).
A pin passes where a Via1 can land on its Metal1 with no other net's Metal1, Via1 or Metal2 within spacing.
Its bad case (``make spare-access-bad``) covers one spare output with another net's Metal2, and must fail.
On the base: 544 spare cells, 1,760 signal pins, every one with a free access point.

Two earlier rules failed.
A blockage over a pin's whole box shut in the neighbouring inputs and left 47 router violations.
A blockage on a shape too narrow for a Via1 cut did not count as a landing.
Before the present rule the access check found 2, and then 7, shut-in spare outputs on the base.

A spare flop's clock
--------------------

An ECO must clock a spare flop without a new cell, and within sign-off's fanout limit of 8 and its slew and skew
limits.
The architecture leaves two schemes to a trial:

* a spare clock gate per cluster, closed in the base and opened by the ECO;
* a spare flop with its clock pin tied low in the base, moved by the ECO onto a tree leaf with a free pin.

The trial of run r47 is a routed layout, ``build/bpr_top_sp_trial``: release 1.3's top with one cluster in each domain,
in 150 um tiles.
The ``cclk`` cluster, ``spare_x06y03``, sits in the tile that holds the register port's centre.
The ``sclk`` cluster, ``spare_x09y08``, sits in the north strip, in the ``sclk`` tile with logic farthest from the
``sclk`` controller.
In each trial cluster flop ``_0`` sits behind the closed spare gate, and flop ``_1`` has its clock pin on the tie-low.
Run r47 judges the trial by the whole sign-off and the project's own checks, before the full base.

.. list-table:: What the trial's checks say of the spare registers (run r47)
   :header-rows: 1

   * - check
     - result
   * - whole sign-off
     - 32 checks pass; ``record`` fails alone, since it holds no row for the trial's configuration
   * - ``equiv``, ``rtl``
     - PASS: 4,510 of 4,510 registers proved against synthesis, release 1.3's count: the spare flops, whose outputs are
       open, are not among them
   * - ``structure``
     - PASS: no constant output or unread input flagged
   * - ``clocks``
     - PASS: 4,510 clock pins in ``func``, release 1.3's count: no spare flop is counted, behind the closed gate or
       with its clock pin tied
   * - ``constrained``
     - PASS, with a note: the 4 spare flops' ``RESET_B`` pins are timed in no mode, since case analysis holds their
       clocks constant (the closed gate's tie, or the tied clock pin)
   * - ``electrical``
     - PASS
   * - project scan check
     - 4 flops left out by structure: 2 behind closed gates, 2 with the clock pin tied

The trial's clock tree decides against the tied scheme.
234 of its 712 clock tree leaves hold 8 sinks, the fanout limit.
The nearest ungated ``sclk`` leaf to the north-strip cluster is 323 um away, since the leaves there are behind
functional clock gates.
A tied clock pin would have to move onto a far leaf or onto a leaf reserved for it.

Each cluster therefore has a spare clock gate, with ``GATE`` and ``SCE`` on its tie-low.
The gate is a leaf of the tree, as release 1.3's gates of six registers or fewer are.
Its clock pin is a sink of the built tree in the base, and its flops' clock net from its output is routed.
An ECO opens the gate by moving ``GATE`` to the cluster's tie-high, a data pin; no clock net gains a load.
A cluster's gate costs 30.84 um2, and about 2.9 uW of clock power while closed at 133.3 MHz.
Sign-off's ``power`` check of each level holds the top with its four columns, spares included, to the 63.4 mW goal.

Scan with spares
----------------

Release 1.3's check that every flop behind a gate is on a chain gives way to the spare scan check.
``scripts/spare_scan.py`` (``make spare-scan``) passes every scan flop that is on a chain.
It leaves out a scan flop only where the netlist's wiring shows that it takes no clock edge:

* its clock pin is on a tie cell's output, or
* it lies behind a clock gate whose ``GATE`` and ``SCE`` are both on tie-low outputs.

Names play no part.
It fails on a clocked scan flop on no chain, and on a chained flop that takes no clock edge.
Its bad cases (``make spare-scan-bad``) each clock one spare flop, and each must fail with one clocked scan flop on no
chain:

* a spare gate whose ``SCE`` moves to ``scan_en``;
* a spare flop moved to its gate's input clock.

On the base: 4,546 scan flops, 4,482 of them on a chain, and 64 behind closed gates.

Checks of a spare level
-----------------------

``make sp-checks`` (``checks_sp.mk``) runs release 1.3's own checks on a spare level:

* the clock report through every gate at slow and fast and at typical, and the clock report's gate bad case;
* flat timing with the four columns;
* the scan flush and its ``SCE`` bad case;
* the four-state check;
* the controller simulation on the routed netlist;
* the select timing check and its bad cases;
* the stricter antenna check.

It runs the level's own scan and floorplan checks in place of release 1.3's, and adds the pin access check:

* the spare scan check and its two bad cases;
* the floorplan check with the spares in the starting utilization;
* the spare pin access check and its bad case.

``make meco-checks`` runs the same checks on release 1.4.1's layout.
It takes the layout's chain map with the new flop, the patched RTL and the base's floorplan.

The change (release 1.4.1)
--------------------------

``STATUS[6]`` ``addr_error`` is set when the register port takes a request, read or write, to an address that the
register map does not list.
The map lists 0x00 to 0x28 in steps of 4, and all 8 address bits are compared.
A write of 1 clears the bit, and reset clears it.
The access itself is unchanged: it reads 0, changes nothing, and is acknowledged in 2 ``cclk`` cycles.
``ID`` gives revision 0x03.
The interface page gives the register map (Interface, Register port).
The change adds no crossing and no ``sclk`` logic, and moves no latency.

Metal-only ECO flow
-------------------

The change is a minimal delta on the base's netlist, not a copy of the changed registers' fan-in cones.
It reuses base nets that already carry a needed function, and adds only the new flop, its set and clear logic, and
the read data and revision bits.
Each stage is a target of ``tools/sp.mk``.

.. list-table:: Stages of release 1.4.1
   :header-rows: 1
   :widths: 16 24 60

   * - target
     - script
     - what it does, and its figures on release 1.4.1
   * - ``meco-plan``
     - ``scripts/meco_delta.py``
     - Finds the base nets that carry the reused functions and proves each, maps the delta onto the nearest unused
       spares, and writes the plan of pin moves and the new chain map. 14 gates and 1 flop; no net passes the fanout
       limit of 8.
   * - ``meco-netlist``
     - ``flow/sp/meco.tcl``
     - Moves pins as the plan gives them. No cell changes master, place or orientation, and the stage fails if one
       does. Lifts the blockages over the 16 spare outputs now used. 50 pins moved, 16 nets created, 40 nets to route.
   * - ``meco-equivalence``
     - ``tools/eqcheck_meco.sh``
     - Proves the ECO'd netlist equal to the patched RTL's synthesis, before any route: EQUIVALENT.
   * - ``meco-equivalence-bad``
     - ``tools/eqcheck_meco.sh``
     - The same proof on a plan with the set gate's ``B1`` on the ``STATUS`` decode: NOT-EQUIVALENT, as it must be.
   * - ``meco-route``
     - ``flow/sp/meco_route.tcl``, ``scripts/def_splice.py``
     - Routes the 40 nets with every other net held as fixed metal, antennas bridged in metal. Splices their wiring
       into the base's layout and compares every other net with the base's routed DEF (Layout, ECO of release 1.1).
   * - ``meco-final``
     - ``flow/sp/meco_final.tcl``, ``scripts/def_splice.py``
     - Counts antenna, DRC and wiring faults of the whole layout and fails on any, compares the held nets again on
       the final DEF, writes the final files and the GDS, and reports timing and clocks on the extracted layout.

The delta
---------

``scripts/meco_delta.py`` finds each reused net by its truth table over the register port's flops.
A net qualifies only where its whole support lies among those flops, so its table is exhaustive and proves it.
Of the nets that carry a function, the plan takes the one with the fewest loads.
Its report names each base net, its driver and its loads.

.. list-table:: Base nets that the delta reuses
   :header-rows: 1

   * - function
     - value
   * - ``not_accept``
     - the port takes no request in this cycle
   * - ``read_load``
     - the port takes a read
   * - ``status_decode``
     - ``addr_q`` is 0x0C, ``STATUS``
   * - ``status_clear``
     - the port takes a write to ``STATUS``
   * - ``read_id``
     - the port takes a read of ``ID``, 0x00
   * - ``a01_zero``
     - ``addr_q[1:0]`` is 0
   * - ``a67_zero``
     - ``addr_q[7:6]`` is 0

The new flop's next state is ``set | (addr_error & ~(status_clear & wdata_q[6]))``.
``set`` is ``accept & ~listed``, where ``listed`` is ``~a0 & ~a1 & ~a6 & ~a7 & ~(a5 & (a4 | a3 & a2))`` over
``addr_q``.
``reg_rdata[6]``'s ``D`` gains ``read_load & status_decode & addr_error``, and ``reg_rdata[8]``'s ``D`` gains
``read_id``.
The delta is 14 gates: 3 ``a21oi_1``, 4 ``inv_1``, 1 ``mux2_1``, 3 ``nand2_1`` and 3 ``nor2_1``.
Each takes the nearest unused spare of its type to the middle of its inputs' drivers and, for a gate that drives a
flop's ``D`` pin, that flop (commit 4d2e494); the gates are taken in the delta's order, so a gate's delta inputs are
placed before it.
The register port's flops are spread: ``addr_q[7:4]`` and their decode sit at the north pins, the rest of the port
230 to 900 um south.
Run r49 took each gate's spare nearest the port's centre; the reused ``a67_zero`` decode then drove 860 um from the
north to its ``nand2``, the layout's worst slew, 2.39 ns at slow against 2.507 ns.
With the inputs' middle the 14 gates lie in six clusters of tile column 5, rows 2 to 6, and the worst slew is an SRAM
pin's 0.326 ns.

.. list-table:: Delta gates and their spares (``make meco-plan``)
   :header-rows: 1

   * - delta gate
     - function
     - spare
   * - ``low_hi``
     - ``~(a3 & a2 | a4)``
     - ``spare_x05y05_a21oi_1_0``
   * - ``upper_ok``
     - ``a5 ? low_hi : 1``
     - ``spare_x05y06_mux2_1_0``
   * - ``outer_nz``
     - ``a0 | a1 | a6 | a7``
     - ``spare_x05y05_nand2_1_0``
   * - ``outer_zero``
     - ``~outer_nz``
     - ``spare_x05y05_inv_1_0``
   * - ``set``
     - ``~(outer_zero & upper_ok | not_accept)``
     - ``spare_x05y04_a21oi_1_0``
   * - ``keep_n``
     - ``~(status_clear & wdata_q[6])``
     - ``spare_x05y02_nand2_1_1``
   * - ``next_n``
     - ``~(addr_error & keep_n | set)``
     - ``spare_x05y03_a21oi_1_0``
   * - ``next``
     - ``~next_n``, the new flop's ``D``
     - ``spare_x05y02_inv_1_1``
   * - ``status_read_n``
     - ``~(read_load & status_decode)``
     - ``spare_x05y03_nand2_1_1``
   * - ``bit6_term``
     - ``~(status_read_n | addr_error_n)``
     - ``spare_x05y02_nor2_1_1``
   * - ``bit6_n``
     - ``~(old D of reg_rdata[6] | bit6_term)``
     - ``spare_x05y03_nor2_1_0``
   * - ``bit6``
     - ``~bit6_n``, ``reg_rdata[6]``'s ``D``
     - ``spare_x05y03_inv_1_0``
   * - ``bit8_n``
     - ``~(old D of reg_rdata[8] | read_id)``
     - ``spare_x05y03_nor2_1_1``
   * - ``bit8``
     - ``~bit8_n``, ``reg_rdata[8]``'s ``D``
     - ``spare_x05y03_inv_1_1``

The new flop is ``spare_x05y02_sdfrbp_1_1``, a ``cclk`` spare 4.0 um from the register port's centre.
The plan measures from the mean of the port's flops' placement origins, (942.6, 468.4) um, not their centres.
Its reset and ``SCE`` are connected in the base.
Its cluster's gate opens by ``GATE`` on the cluster's tie-high.
The sibling flop, ``spare_x05y02_sdfrbp_1_0``, moves its clock pin to the cluster's tie-low, so that it takes no clock
edge by its structure.
The new flop joins the ``cclk`` chain before ``tap_hi[31]`` of the register port: its ``SCD`` takes that member's
scan input, and that member's ``SCD`` takes the new flop's ``Q``.
The plan writes the new chain map.
After the change, ``make meco-plan`` reports the spares left unused by type.

Held route and final layout
---------------------------

``meco-route`` routes the nets on changed pins in a scratch session.
Every other net becomes special, with its shapes as special wires, so the routers take it as fixed metal.
No cell moves: a pin that the router can't reach fails the stage.
Antennas are bridged in metal, never by a diode.

.. list-table:: Held route of release 1.4.1 (commit 4d2e494's mapping; run r49's, on the port's centre: 37 nets, 21 of the base's)
   :header-rows: 1

   * - figure
     - value
   * - nets routed
     - 40: 24 base nets routed again, 16 nets new
   * - jumpers from the global route's antenna repair
     - 2, on 2 nets
   * - router violations
     - 0
   * - base nets held byte for byte
     - 33,480
   * - held nets changed
     - 0
   * - antenna, DRC and wiring faults (``meco-final``)
     - 0, 0 and 0
   * - held check on the final DEF
     - repeated, 0 held nets changed

Sign-off of release 1.4.1 judges ``equiv`` against the patched RTL's synthesis and ``rtl`` against the patched RTL.
Its locked goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0.
``meco-final`` reports the worst setup and hold slack in ``func`` and ``shift`` at slow and fast, and the clock
figures, on the extracted layout.
Release 1.4.1's whole sign-off has not run.
