r02_top_grid_columns: the top's straps stopped at the columns
=============================================================

The first grid of the top left all four columns without supply
(``make pdn-bpr_top``).
The grid's connectivity check found four parts of ``VDD`` and four of ``VSS``
cut off from the rest, each a column's pins alone, the first being
``u_acc_col0/VDD`` over (7.68, 544.10) to (808.32, 877.18) um.

Two faults stood behind it.
The column's straps were placed from an offset that counted from the column's
die, while the top's counted from its core corner, 7.68 um further east.
The two grids then missed each other by 7.68 um.
Once both counted 12.0 um from their core corners and the west columns sat at
the top's core corner, the pins and straps coincided, but the grid generator
still stopped every TopMetal1 strap at the columns' pins of the same net, from
y = 540.8 to 1224.4 um.
A macro grid of TopMetal1 straps over the columns drew no shapes, since
nothing joins two shapes on one layer.

The grid stage now draws each cut strap through the columns as one shape and
checks the nets afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - columns cut off per net
     - 4
     - 0
   * - straps bridged over the columns
     - 0
     - 42
   * - check of every ``VDD`` and ``VSS`` shape
     - not run
     - every shape connected

The column's abstract also lost its TopMetal1 obstruction and its Metal1 rail
ends, so that its supply pins are its TopMetal1 straps alone.
IR drop was not analysed.
