Floorplan
=========

The block is a 1.6:1 rectangle with its long side east-west.
Its outline follows from the cell count of every level, so that all standard
cells and the ten SRAMs fill 53% of the top's core at the start of placement.
The flow draws the floorplan from the instance names alone
(``flow/floorplan_bpr_top.tcl`` and ``flow/floorplan_bpr_acc_col.tcl``), and
``scripts/check_floorplan.py`` holds each placed level to the targets below.
Figures are from run r09_placement_repair at NTAPS = 5 unless the text or a
table names another run.

Outline
-------

The floorplan stage sums the cell area of the top after the scan swap, the
top's two SRAMs, and four copies of the column's cells and SRAMs, as the
column's own floorplan stage reports them.
The core is that sum divided by 0.53.
The die height ``h`` then solves ``(1.6 h - 2 mx) (h - 2 my) = core``, with the
core margins ``mx`` = 7.68 um (16 sites) and ``my`` = 7.56 um (2 rows), and is
rounded to whole rows of 3.78 um.
The die width is 1.6 ``h``, rounded to the 0.48 um site.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - area at NTAPS = 5 (um2)
     - area at NTAPS = 4 (um2, run r03_top_place)
   * - top standard cells, scan flops counted
     - 484,610
     - 457,276
   * - top SRAMs (2)
     - 186,361
     - 186,361
   * - column standard cells (4 x 28,446)
     - 113,785
     - 113,785
   * - column SRAMs (8)
     - 745,444
     - 745,444
   * - sum
     - 1,530,200
     - 1,502,866
   * - core at 53%
     - 2,887,170
     - 2,835,597
   * - core as drawn
     - 2,892,707
     - 2,828,270
   * - die
     - 2171.04 x 1357.02 um
     - 2147.04 x 1341.90 um

The start utilization is 52.9% at NTAPS = 5 and 53.1% at NTAPS = 4, and the
aspect is 1.6000 for both.
Repair of slew, load and fanout after global placement adds 8.4% to the
top's cell area, so the placed utilization is higher than the start figure.

Column tile
-----------

``bpr_acc_col`` is one tile of 800.64 x 332.64 um (1668 sites by 88 rows).
Its two SRAMs are stacked with their pin edges facing an 80 um channel
between them: ``u_acc_even`` below in MX, ``u_acc_odd`` above in R0, both at
x = 2.88 um, so bit i of both banks lines up over the read-modify-write logic.

.. list-table:: Column geometry
   :header-rows: 1

   * - object
     - position (um)
   * - ``u_acc_even`` (MX)
     - 2.88, 7.56 to 787.36, 126.34
   * - ``u_acc_odd`` (R0)
     - 2.88, 206.34 to 787.36, 325.12
   * - channel
     - y = 126.34 to 206.34
   * - data and scan ports
     - east edge, y = 96.34 to 236.34, Metal3 and Metal5
   * - ``clk``
     - east edge, middle of the channel

The channel is sized from the SRAM pins and the column's logic.
Each SRAM has 205 functional pins and 141 tied test pins on its channel edge,
and bit i of both banks faces the same flops, so most nets cross the channel
vertically.
The nets that run along the channel are the 130 port nets and the shared
address and control nets, about 160, against 166 tracks a layer on each of
Metal3 and Metal5 in 80 um.
The column's placed cells (32,692 um2) fill 52% of the row area that the
SRAMs leave (63,366 um2).
The ports sit on the 140 um of the east edge around the channel, where two
layers at two tracks' spacing give about 290 places for 130 pins.
The rows keep a halo of 2 um from each SRAM for pin access.
The SRAMs' n-well reaches their long edges, so a row beside such an edge
whose own n-well faces the SRAM would leave 1.57 um of p-well, under the
1.8 um of rule NW.b1.
The floorplan stage blocks that stretch of such a row: a row in MX directly
above an SRAM, or in R0 directly below one.
In the column no row is of that kind; at the top the rows next to the tap
pair's channel edges are, and two stretches are blocked (run r13_signoff).

Read data flops
---------------

Each bank's ``A_DOUT`` pins drive flops with no logic between.
The floorplan stage finds each such flop from the pin's net, sizes it as its
scan twin and fixes it under its pin, in the first or second row from the
channel edge beyond the halo, alternate bits in alternate rows.
The pins are 11.24 um apart, so each row holds a flop every 22.48 um, and a
16.8 um scan flop fits.
This holds for the tap pair in the top and for both banks of the column,
128 flops each.
A read at the slow corner then keeps 1.420 ns of slack (run
r08_read_flops_at_pins), against 0.494 ns when the placer chose the flops'
places (run r06_top_place_ntaps5).

Top
---

The west stack holds, from the south, the ADC corner (y below 200.34 um), the
tap pair, ``u_acc_col0`` and ``u_acc_col1``.
The tap pair is the column's tile, flat in the top, with ``u_tap_even`` below
in MX and ``u_tap_odd`` above in R0.
The east stack holds ``u_acc_col2`` and ``u_acc_col3`` mirrored (MY), level
with ``u_acc_col0`` and ``u_acc_col1``, so that every column's ports face the
spine.
The tiles are 11.34 um (3 rows) apart.
The spine runs between the stacks and holds the FIR, LMS, tap control,
moments, FIFO write side and, under the north edge, the ``cclk`` logic.
The area south of the east stack and the strip east of it are spare logic area.

.. list-table:: Top macros
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
   * - ``u_tap_even``
     - MX
     - 10.56, 207.90
   * - ``u_tap_odd``
     - R0
     - 10.56, 406.68
   * - ``u_acc_col0``
     - R0
     - 7.68, 544.32
   * - ``u_acc_col1``
     - R0
     - 7.68, 888.30
   * - ``u_acc_col2``
     - MY
     - 1304.64, 544.32
   * - ``u_acc_col3``
     - MY
     - 1304.64, 888.30

The spine spans x = 808.32 to 1304.64 um.
The east stack's x is the largest that keeps its straps on the top's pitch
(see Power grid), so the spine is up to one pitch (76.8 um) wider than the
room the tiles leave, and a strip of 58 um stays east of the stack.

.. list-table:: Port edges
   :header-rows: 1

   * - ports
     - edge
     - span (um)
   * - ``sclk``
     - west
     - y = 19.56
   * - ``adc_data``, ``adc_rev``
     - west
     - y = 30 to 110
   * - ``tclk``, ``test_mode``, ``scan_en``, ``test_dom``, ``scan_in``, ``scan_out``
     - west
     - y = 115 to 195
   * - ``cclk``
     - north
     - middle of the spine
   * - ``m_axis_*``, ``reg_*``, ``rst_n``
     - north
     - over the spine

Signals route on Metal2 to Metal5.
Pins are on Metal3 on the west edge and on Metal2 and Metal4 on the north edge.
The routing tracks of Metal1 to Metal5 lie on the cells' grid, 0.48 um
across and 0.42 um along each layer, at both levels (``flow/tracks.tcl``).
Routing, fill and the column's antenna diodes are described in the layout
document, section Routing.

Power grid
----------

Every level has the same grid (``flow/pdn.tcl``):

* Metal1 rails along the rows.
* TopMetal1 vertical straps, 2.2 um wide, at a pitch of 76.8 um with ``VSS``
  at 12.0 um from the core's corner and ``VDD`` half a pitch later.
  The straps are the block's supply pins.
* Via stacks from Metal1 to TopMetal1 at every crossing of a rail and a strap.
* Over each SRAM, Metal5 horizontal straps, 2.0 um wide at a pitch of 12 um,
  cross the SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
  meet the TopMetal1 straps.

TopMetal2 is not used.
The column's core starts at its die corner and a west column sits at the
top's core corner, so its TopMetal1 pins lie on the top's straps.
A mirrored east column lands on the pitch when its x is 75.84 um modulo
76.8 um.
The column's abstract closes Metal1 to Metal5 over the whole tile and keeps
TopMetal1 open but for its supply pins.
The grid generator stops the top's straps at the columns' pins even where
they coincide, so the stage draws each strap through the columns as one
shape (42 bridges) and then checks that every shape of ``VDD`` and ``VSS`` is
connected (run r02_top_grid_columns).

The column's grid holds one more ``VDD`` and ``VSS`` pair off the pitch, at
its east edge (left edges at x = 791.52 um and 796.08 um).
The rows east of the banks form a strip of 23 sites, from x = 789.60 um to
the die edge at 800.64 um.
The regular pitch misses that strip: the last ``VSS`` strap, at 780.0 um,
lies over the banks, and the next ``VDD`` strap would fall at 818.4 um,
outside the die.
The banks cut the strip's rails off from the rest of the core, so the grid
generator repairs the strip as a channel and centres a strap pair in it
(x = 794.9 um).
The pair stops where the channel between the banks joins the strip to the
rails of the core.
A run of the grid stage on the column's floorplan with the banks' own grid
left out draws the same pair, and a change of the straps' offset or of the
banks' Metal5 pitch does not move it.
How the top's grid meets the pair was not traced.
The pair stays in release 1.1, since the ECO keeps the column as released.

Scan
----

After the floorplan, every functional flop but the clock controllers' becomes
its mux-D scan twin (``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbpq_1`` and their
``_2`` sizes) with ``SCE`` on ``scan_en``.
After global placement the chains are stitched by location
(``flow/scan_stitch.tcl``): the flops are ordered along a serpentine over
50 um bands, south to north.

* The top has eight chains, 0 to 6 on ``sclk`` and 7 on ``cclk``.
* The falling-edge ADC capture flops head chain 0.
* Each column takes the second place of one of chains 1 to 4, after one
  flop of the top, through its ``scan_in`` and ``scan_out`` ports, and
  counts as its own chain's length.
  A ``scan_in`` port wired straight to a column's pin reads to sign-off as
  an asynchronous input into ``sclk`` (run r13_signoff), since the column's
  timing view shows no scan enable behind it.
* The flops fill every chain of a domain to the same length, within one flop.
* A chain whose tail is a synchronizer's first stage swaps its last two flops.
* ``scan_out[i]`` is an ``sg13g2_and2_1`` of ``scan_en`` and chain i's tail.
* The column's single chain runs from its ``scan_in`` to its ``scan_out``.

Each level writes its chain map to ``build/<level>/scan_chains.txt``.

.. list-table:: Chains (run r13_signoff)
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``sclk``
     - 749, headed by 33 falling-edge flops
   * - 1 to 4
     - ``sclk``
     - 749 each, a column's 350 included
   * - 5, 6
     - ``sclk``
     - 749 each
   * - 7
     - ``cclk``
     - 492
   * - column
     - ``sclk``
     - 350

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on each placed
level.
It fails on a start utilization outside 52% to 54%, an aspect outside 1.6
within 1%, a cell on a macro, a pin on another edge or above Metal5, a supply
pin off TopMetal1, a macro in another orientation, an SRAM pair whose channel
is not 80 um or whose bits do not line up, a signal layer range that does not
end at Metal5, chains on other clocks or unequal by more than one flop, a
falling-edge flop after a rising one, a chain ending on a synchronizer's first
stage, a controller flop in a chain, a ``scan_out`` not gated by ``scan_en``,
and a chain that the placed netlist does not wire from its ``scan_in`` to its
``scan_out`` gate in the order of the chain map, through any repair buffers.
``make check-floorplan-bad`` runs it on ``tests/cases/floorplan_turned_macro``,
a top DEF with ``u_tap_even`` turned to R0, and passes only when the check
fails on that orientation.
