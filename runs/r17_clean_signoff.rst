r17_clean_signoff: make signoff from a clean checkout
=====================================================

Commit ``4b7c5e7`` was cloned into an empty folder, its ``build/`` linked to
an empty folder, and ``make signoff SIGNOFF_OPTIONS=--record`` run there at
the pinned thread counts (4 for the layout stages, 8 for sign-off).
The run rebuilt both levels from RTL to GDS, the ECO stage and the column's
views included, ran each level's whole sign-off with ``--record``, then the
project's own checks on the routed design.
It took 32 minutes and ended with exit status 0.

Verdicts::

  SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
  SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record

The top's ``goals`` check includes the outline goal of the locked limits::

  die_area_um2/min: 2.9301e+06 (at least 2.9e+06)
  die_aspect/min: 1.6001 (at least 1.584); die_aspect/max: 1.6001 (at most 1.616)

``record`` reads "not applicable" because ``--record`` wrote the figures to
``runs/signoff.csv`` in place of comparing them; the file is committed with
this record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bpr_acc_col``
     - ``bpr_top``
   * - worst setup slack, every mode and corner
     - +0.858 ns (func, slow)
     - +0.776 ns (func, fast, ``adc_data[22]``)
   * - worst hold slack, every mode and corner
     - +0.061 ns (func, fast)
     - +0.111 ns (func, fast, ``reg_addr[5]``)
   * - ``m_axis_tready`` setup slack, slow
     - 
     - +2.493 ns
   * - static IR drop
     - 0.082% (limit 1%)
     - 0.086% (limit 2%)
   * - DRC, LVS, antennas, routing
     - clean
     - clean (862 rules, no marker)
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 17 of 20
   * - line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - die area, cell area
     - 266,325 um2, 36,958 um2
     - 2,930,144 um2, 531,744 um2

The project's own checks, on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, slow
     - ``sclk`` 2.182 ns insertion, 0.246 ns skew; ``cclk`` 2.081 ns, 0.074 ns in ``func`` and ``capture``, 0.519 ns in ``shift``
   * - clock report, fast
     - ``sclk`` 0.956 ns, 0.154 ns; ``cclk`` 0.965 ns, 0.087 ns in ``func``, 0.205 ns in ``shift``
   * - flat timing, all modes and corners
     - pass; worst setup +0.777 ns, worst hold +0.061 ns (``capture``, fast, into a column's SRAM)
   * - scan flush
     - ``SCAN FLUSH PASS chains 8 shift cycles 1005 bits checked 2306``
   * - four-state check, RTL and netlist
     - ``XCHECK PASS`` on both
   * - controller simulation, routed netlist with SDF
     - 7 of 7 phasings pass; narrowest phases 3.727 / 3.773 ns at the ``sclk`` leaf, 4.988 / 5.012 ns at the ``cclk`` leaf
   * - stricter antenna deck
     - no finding on either level's GDS

The ``cclk`` skew in ``shift`` (0.519 ns at slow, limit 0.6 ns) is the
spread between the ``cclk`` controller's own flops, on the free-running
``cclk``, and the tree's sinks on ``tclk``, which r16 made 0.5 ns earlier.
It is the thinnest of the clock report's margins.

What was not run: the typical corner in the project's own checks, and the
controller simulation at the fast corner.
