r13_signoff: whole sign-off runs of both routed levels
======================================================

Both levels were signed off whole on their routed layouts
(``signoff run signoff/<level>.toml``, default output folder), one run at a
time, the column first, since the top reads its report.
The column's GDS did not change over the three top layouts below
(SHA-256 ``87ade401...``).

Column
------

The column's run of 00:25 UTC ends ``SIGNOFF OPEN``: every check of the
layout, timing, DRC and LVS passes, and only the bench's mutants
(25 of 30 caught, on the pending list) and the record stay open.

.. list-table:: ``bpr_acc_col``, run of 00:25
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, all modes and corners
     - 0.543 ns (func, slow)
   * - worst hold slack, all modes and corners
     - 0.054 ns (func, fast)
   * - clock latency, mean at slow
     - 0.454 ns
   * - clock skew
     - 0.072 ns
   * - router violations, DRC markers
     - 0, 0
   * - static IR drop
     - 0.10% (limit 1%)
   * - placed cells, cell area
     - 1,945, 37,460 um2
   * - power, typical
     - 4.21 mW

Top
---

Three whole runs were made on three layouts of the top.

The first (00:27 UTC, layout of 00:16) failed DRC on rule NW.b1 along the
two channel edges of the tap pair::

  rule/NW.b1 fail 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
    at (402.80, 405.65) in bpr_top, (402.80, 327.69) in bpr_top

Each marker ran the SRAM's whole width, between its edge and the n-well of
the next row, 1.57 um apart.
The row above the lower bank is in MX and the row below the upper bank in
R0, so both turn their n-well to the SRAM.
In the column the SRAMs sit one row apart from the tap pair's grid, the
rows there face the SRAMs with their p-well, and its DRC is clean.
The floorplan stage now blocks such a row along the SRAM.

The second (00:50 UTC) left the four corners of the same stretches::

  rule/NW.b1 fail 4 of '5.1.NW.b1 : ...' at (795.08, 405.65) in bpr_top, (10.68, 405.65) in bpr_top, ...

The blocked stretch now reaches 2.4 um past each end of the SRAM.

The third run started at 01:11 UTC on the layout of 01:10.
It ends ``SIGNOFF FAIL`` on the pending row of DRC alone, under which
nothing fails any more; 29 checks pass, DRC among them with no marker, and
the levels check (the column's run is OPEN) and the record stay open::

  FAIL  drc          2 of 3 items passed
          fail pending/*: nothing fails under the pending row bpr_top:drc: remove the row
  SIGNOFF FAIL bpr_top (not signed off): 29 passed; failed: drc; open: levels, record

.. list-table:: ``bpr_top``, third run (01:11)
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack
     - 0.110 ns (func and capture, slow, ``m_axis_tready`` to ``m_axis_tdata[49]``)
   * - worst setup slack, fast / shift slow / shift fast
     - 0.814 / 1.876 / 2.536 ns
   * - worst hold slack
     - 0.108 ns (every mode, fast, ``u_occ_sclk`` reset synchronizer)
   * - worst hold slack, slow
     - 0.321 ns
   * - clock slew at the registers, typical
     - 63 ps (limit 150)
   * - port skew figure
     - 0.539 ns (the clocks check passes)
   * - router violations, DRC markers, antenna violations
     - 0, 0, 0
   * - static IR drop
     - 0.11% (limit 2%)
   * - placed cells, cell area, utilization
     - 32,091, 536,362 um2, 62.2%
   * - die, aspect
     - 2165.28 x 1353.24 um, 1.6001
   * - power, typical
     - 64.4 mW

.. list-table:: Top runs compared
   :header-rows: 1

   * - figure
     - 00:27
     - 00:50
     - 01:11
   * - NW.b1 markers
     - 2
     - 4
     - 0
   * - worst setup slack (ns)
     - 0.569
     - 0.434
     - 0.110
   * - worst hold slack (ns)
     - 0.109
     - 0.113
     - 0.108

Setup fell with each new placement, on the same path from ``tready``, whose
5.0 ns input delay leaves its 64 enables some 4.5 ns; the stages keep
0.1 ns in hand there, and the slow extraction took 0.03 to 0.06 ns of it.
The 00:27 run also failed ``gatesim`` (test ``test_modes``) and ``equiv``
and ``rtl`` (the columns' ``scan_in``); the bench and the configuration were
mended before the 01:11 run, in which all three pass.
The extra rules report four ``M3.d`` markers on a column pin at
(804.5, 739.1), (804.5, 1083.1), (1307.9, 739.1) and (1307.9, 1083.1) um,
inside the columns' outline; sign-off counts them to the black box and not
to the top.
