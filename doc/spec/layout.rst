Layout
======

Both levels run through the same stages after placement: clock tree,
routing, GDS, and at the column its views for the top.
Each stage is a script in ``flow/`` and a target of ``tools/flow.mk``, and
keeps its database in ``build/<level>/``.
The column is built first, because the top reads its abstract, its timing
views and its GDS.
Figures are from run r13_signoff unless the text or a table names another
run.

.. list-table:: Stages after placement
   :header-rows: 1

   * - target
     - script
     - result in ``build/<level>/``
   * - ``cts-<level>``
     - ``flow/cts.tcl``
     - ``cts.odb``, ``timing_cts.rpt``, ``clocks_cts.rpt``
   * - ``route-<level>``
     - ``flow/route.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``timing_route.rpt``,
       ``clocks_route.rpt``, ``congestion.rpt``
   * - ``final-<level>``
     - ``flow/gds.py``
     - ``final.gds``
   * - ``views-bpr_acc_col``
     - ``flow/abstract.tcl``
     - ``bpr_acc_col.lef``, ``bpr_acc_col_{slow,typ,fast}.lib``
   * - ``eco-<level>``
     - ``flow/eco.tcl``
     - ``final.odb``, ``final.def``, ``final.v`` again, ``timing_eco.rpt``
   * - ``handoff``
     - ``flow/handoff.tcl``
     - ``build/handoff/``

Timing in the stages
--------------------

From the clock tree on, every stage loads the slow and the fast corner
together and repairs both.
The functional constraints are the mode ``func``.
Once the tree stands, the mode ``shift`` is loaded beside it from the level's
``shift.sdc``, with a scene for each corner, so that repair sees the hold
checks that only shift has.
In shift, ``tclk`` drives both trees, so the paths between the ``sclk`` and
``cclk`` domains and the ports on ``tclk`` become paths of one clock.
``scan_en`` is left free in the stages, so that the paths from a flop's
``Q`` to the next flop's ``SCD`` get hold repair on the functional tree.
The sign-off modes hold it by case analysis.

Repair keeps 0.1 ns of hold slack at every end, since hold into the SRAMs
needs that much to stand after extraction.
Setup repair keeps 0.1 ns, and the slew and capacitance limits 15%, because
sign-off extracts the slow corner with 12% more capacitance than the
stages' estimates.
Decap, fill, antenna and sighold cells and the scan clock gate are barred
from repair and from the tree.

Clock trees
-----------

``flow/cts.tcl`` runs these steps on the legal placement:

#. Buffer trees of 32 buffers or more behind one driver are taken out and
   planned anew.
   Slew repair in the placement stage had grown the trees of the ``sclk``
   reset release and of ``scan_en`` as chains along their loads, which put
   the release 3.5 ns after its flop at the ADC capture flops.
#. Every port that switches gets a buffer of its own, and repair keeps it
   (``set_opt_config -keep_port_buffers 1``).
   Ports under case analysis get theirs by ``insert_buffer``.
#. The controllers' clock gates and muxes are held at their cells
   (``sg13g2_lgcp_1``, ``sg13g2_mux2_2``).
#. The trees are built with clusters of 8 sinks at most, since IHP's fanout
   limit of 8 binds clock nets too, and a skew bound of 0.10 ns in the
   column and 0.25 ns at the top.
#. At the top, the test clock branches are set (see below).
#. The constraints are read again with ``::clock_tree_built`` set, so that
   the port budgets count from the tree's mean arrival.
#. Slew, capacitance and fanout, then setup, then hold are repaired, and
   the cells are legalized.

The tree builder balances branches behind clock gates against the rest of
the tree.
The controllers' own flops on the free-running clock therefore sit in the
window of the tree behind the gate and the mux, as the design review asks
(R9), without a branch of their own.
A bound on the distance between tree buffers was tried and dropped: it
strung 26 to 32 levels of small inverters behind the ``sclk`` mux and took
the insertion delay to 3.14 ns at slow (run r11_top_route).

The test clock branches are set by hand at the top
(``flow/test_clock_branch.tcl``):

* The controllers' ``test_dom`` flops take a port on ``tclk`` straight from
  the pin.
  Two ``sg13g2_dlygate4sd3_1`` on each of their clock pins bring them within
  the window of the port registers in shift.
* Both controllers' multiplexers take ``tclk`` from the port buffer with no
  delay cell, so their ``tclk`` input is low before the select flops change
  the select (run r16).
  The ``cclk`` tree is then about 0.5 ns earlier than the ``sclk`` tree in
  shift at slow, and the readout and register-port outputs still meet hold
  there (worst +0.280 ns at fast, ``reg_rdata[11]``, run r16).

.. list-table:: Trees (run r13_signoff)
   :header-rows: 1

   * - clock
     - sinks
     - tree buffers
     - levels
   * - ``sclk`` (top)
     - 3,858
     - 675
     - 8 to 14
   * - ``cclk`` (top)
     - 501
     - 100
     - 11 to 14
   * - ``clk`` (column)
     - 352
     - 54
     - 4

Insertion delay and skew
------------------------

The route stage writes ``clocks_route.rpt``: the earliest and latest arrival
at every register and SRAM clock pin of each clock, in ``func``, at slow and
fast, once with the 5% derates and once without.
A column's ``clk`` pin counts with the column's own tree delay from its
Liberty view (0.51 to 0.57 ns at slow), so the spread covers the flops
inside the columns as a flat run would.
The figures are from the routed, extracted top (run r13_signoff).
The spread without derates is the skew of the architecture; the derated
spread adds 10% of the latency as a bound.

.. list-table:: Clock arrival over all sinks and edges, ``func``, routed top (ns)
   :header-rows: 1

   * - clock, corner
     - earliest
     - latest
     - spread
     - spread, 5% derates
     - latest, 5% derates
     - targets
   * - ``sclk``, slow
     - 1.592
     - 1.923
     - 0.331
     - 0.507
     - 2.019
     - 3.0 insertion, 0.6 skew
   * - ``sclk``, fast
     - 0.682
     - 0.850
     - 0.168
     - 0.244
     - 0.892
     - 3.0 insertion, 0.6 skew
   * - ``cclk``, slow
     - 1.778
     - 1.916
     - 0.138
     - 0.323
     - 2.012
     - 2.7 insertion, 0.6 skew
   * - ``cclk``, fast
     - 0.782
     - 0.850
     - 0.068
     - 0.149
     - 0.892
     - 2.7 insertion, 0.6 skew

The earliest ``sclk`` pin at slow is a tap bank's ``A_CLK`` (1.592 ns),
which may lead the registers by up to 0.3 ns.
The controllers' own flops lie inside each window.
The column alone spreads its flops over 0.099 ns at slow without derates,
from 0.362 to 0.461 ns after its ``clk`` pin.
The figures cover ``func``.
``capture`` runs the same trees through the same gates.
In ``shift`` the trees run from ``tclk``, whose arrival sign-off's clock
check holds to the port registers' window.
Here the column's tree enters as its Liberty delay.
The flat figures, with each column's own netlist and parasitics, in every
mode, are in the document Clock and flat timing measurements.

Routing
-------

``flow/route.tcl`` routes on Metal2 to Metal5; TopMetal1 carries only the
grid and TopMetal2 is not used.
The tracks of Metal1 to Metal5 are on the cells' grid, 0.48 um across and
0.42 um along each layer (``flow/tracks.tcl``, sourced by the floorplan).

#. At the top, each net across a column's edge gets an ``sg13g2_antennanp``
   beside the column's input pin, or beside each gate that a column output
   drives, and the cells are legalized.
   The column's abstract is not trusted for antenna values at the top.
#. Global route, with the router's capacity as drawn.
   A cut of 0.65 on Metal2 and 0.5 on Metal3 left 2,643 tracks of overflow
   on edges that still had free tracks, most of them in the 10 um strip
   west of the tap pair, through which the scan chains turn between their
   bands (run r11_top_route).
#. Antenna repair on the global routes, slew, capacitance and timing repair
   on their estimates, legalization.
#. Fill cells (``sg13g2_fill_1`` to ``_8``) before detailed routing.
   Decap cells are never placed, since IHP's decap cells break rule M1.b.
#. Detailed route, antenna check, and the final database, DEF and netlist.
   ``final.v`` is the netlist for the netlist tests; sign-off writes its own
   from the DEF.
#. Extraction and timing at both corners in both modes.

.. list-table:: Routing results
   :header-rows: 1

   * - figure
     - ``bpr_acc_col``
     - ``bpr_top``
   * - global route overflow (tracks)
     - 0
     - 0
   * - router violations after detailed route
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - sign-off DRC markers (kit's main and extra rules)
     - 0
     - 0
   * - sign-off LVS
     - passes
     - passes
   * - antenna diodes at the columns' edges
     - 
     - 526
   * - fill cells
     - 2,748
     - 90,294

Sign-off's antenna check reads the column's pins from its abstract only.
A stricter copy of the kit's antenna deck, which does not credit a diode
that only a higher metal joins, was run by hand on the top's GDS of the
layout before the n-well fix (run r13_signoff, first top layout) and found
no marker in its 31 rules.
It was not run again on the final layout.

GDS
---

``flow/gds.py`` streams ``final.def`` with KLayout, taking every cell's drawn
layout from the kit's cell GDS, the SRAM's GDS and, at the top, the column's
``final.gds``.
The platform's layer map puts pin shapes on datatype 2 and their labels on
datatype 25, so no pin shapes are copied.
The script fails on a cell without a drawn layout.
All paths are made absolute, because the reader counts relative LEF paths
from the DEF's folder.

Column views
------------

``flow/abstract.tcl`` writes the views from the routed column, one corner a
session, from a copy of the column's constraints without the
``set_driving_cell`` lines.
Each session extracts the routed wires and leaves ``scan_en`` free, so that
the model keeps the scan paths that the top times in shift.
The slow session also writes the abstract: Metal1 to Metal5 closed over the
whole tile, supply pins on the TopMetal1 straps alone.
The Liberty views carry the column's tree delay as ``min_clock_tree_path``
and ``max_clock_tree_path``, which the top's tree balances against.

ECO
---

``flow/eco.tcl`` is a scripted repair round on the routed database for
misses that routing leaves.
It extracts and times the database, takes the fill out, opens an
incremental global route, repairs slew, capacitance, setup and hold,
legalizes, takes up the wires of every net on a new, resized or moved cell,
closes the incremental route, routes in detail, fills, reconnects the
supplies, and writes the final files again.
The routed top left one net over its capacitance limit at sign-off's slow
extraction (run r12_top_quick_signoff), so the top's final files come from
the ECO round, and ``final-bpr_top`` depends on ``eco-bpr_top``.
The column's final files come straight from routing.
On the layout of run r13_signoff the round added hold buffers to keep
0.1 ns at the fast corner, took up 14 wires of 362 changed nets and routed
clean.

Hand-off
--------

``make handoff`` fills ``build/handoff/`` with the top's GDS (the columns
inside), each level's abstract, Liberty views at slow, typical and fast,
routed netlist, sign-off's parasitics at slow and fast, and the
constraints of ``func``, ``shift`` and ``capture`` as the routed design
resolves them.
Each Liberty view is written in a session of its own from sign-off's
parasitics of its corner, with sign-off's derates on every arc and a small
margin for the timer's spread (integration notes, Timing model check).
``HANDOFF_TOP_BUILD=build/bpr_top_eco`` and
``HANDOFF_SIGNOFF_TOP=build/signoff/bpr_top-eco`` write release 1.1's views
(run r25).

ECO of release 1.1
------------------

Release 1.1 adds the drop count clear as a functional ECO on release 1.0's
routed top.
The frozen RTL and scripts still rebuild release 1.0's database, and the
ECO's stages in ``tools/eco.mk`` work on copies in ``build/bpr_top_eco/``.
The column is used as released.

* ``eco-src`` applies ``eco/drops_clear.patch`` to a copy of ``rtl/``,
  ``tb/`` and ``tests/unit/``, and ``eco-synth`` synthesizes the patched
  RTL with the release's settings.
* ``eco-netlist`` (``scripts/eco_cones.py``, ``flow/eco_netlist.tcl``)
  compares the release's routed netlist with the new one register by
  register.
  Endpoints whose cones are the same graph are equal; the rest are told
  apart by random simulation or settled by a SAT proof in ABC, and an
  undecided one stops the stage.
  Each changed register's whole fan-in cone is copied from the new netlist
  under the prefix ``eco_``, and release cells that nothing reads any more
  are swept.
  New flops become scan flops, one a chain of their own domain, shortest
  chains first, and join a leaf of their own tree with fewer than 8 pins
  within the tree's 90th-percentile leaf span.
  New cells are legalized with every other cell locked.
* ``eco-route`` (``flow/eco_route.tcl``, ``scripts/def_splice.py``) routes
  only the nets on changed cells, in a scratch session from the DEF in
  which every other net is special, and splices their wiring into the
  database.
  A new cell whose pin lies under held metal moves to the nearest free
  place and the route runs again.
  Every release net off the list is then compared with release 1.0's DEF,
  and a changed one fails the stage.
* ``eco-repair`` repairs only the ECO's own paths, with every release cell
  held, and routes its nets by the same held method.
* ``eco-final`` places fill, checks antennas, DRC and wiring, compares the
  held nets again and writes the GDS.

The ECO of the final patch changes the registers and cells below (run r23).

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - registers compared, equal by structure, proved equal, changed
     - 13,994; 12,212; 1,753; 29
   * - new registers
     - 7: ``u_fifo.clear_taken``, ``u_fifo.u_clear_sync.stage1`` and ``stage2``, ``u_count_cdc.snapshot[28]`` (``sclk``); ``u_reg_port.clear_request``, ``u_count_cdc.clear_answer``, ``u_tapcmd_cdc.clear_waiting`` (``cclk``)
   * - cells added
     - 223: 212 cone cells, 1 buffer that joins a full net, 7 scan flops, 1 ``cclk`` leaf buffer, 2 hold buffers of the repair
   * - cells swept
     - 81
   * - nets routed with every other net held
     - 339, then 3 of the repair; 118 of them are release nets
   * - release nets held byte for byte
     - 31,586

The four new ``sclk`` flops go one each into chains 1 to 4, which then
hold 750 flops, and chains 0, 5 and 6 hold 749.
The three ``cclk`` flops go into chain 7.
``clear_waiting`` joins the ``cclk`` leaf ``clknet_leaf_35__00448_`` (7 to 8
pins), and ``clear_request`` and ``clear_answer`` a new leaf buffer
``eco_clock_leaf_0`` on ``clknet_5_4__f__00448_``, since no ``cclk`` leaf
with room lies within 56.6 um of them.
