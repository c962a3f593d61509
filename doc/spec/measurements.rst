Clock and flat timing measurements
==================================

Sign-off times each level alone, and the top sees every column through the
column's Liberty view.
Two scripts of the project therefore time the top linked with all four
columns as gates: the clock report measures insertion delay, skew and SRAM
lead per domain, mode and corner, and the flat timing gives the worst slack
per clock and the worst paths across the column boundary.
Both run in the layout tool's timer (``tools/measure.mk``) on each level's
routed netlist and its extracted parasitics, each column's file read under
its instance (``u_acc_col0`` to ``u_acc_col3``).
One timer session covers one mode and one corner.
Every session of a target runs, and the target fails after the last one if
any of them failed.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result in ``build/measure/``
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - ``clock/<mode>_<corner>.rpt``
   * - ``clock-report-column``
     - ``scripts/clock_report.tcl``, the column alone
     - ``clock_column/<mode>_<corner>.rpt``
   * - ``clock-report-bad``
     - ``scripts/clock_report.tcl`` on ``tests/cases/clock_bad``
     - ``clock_bad/delayed.rpt``, ``clock_bad/missing.rpt``, ``clock_bad/short_walk.rpt``
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - ``flat/<mode>_<corner>.rpt``, ``.paths`` with the full paths
   * - ``flat-timing-views``
     - ``scripts/flat_timing.tcl``, each column by its Liberty view
     - ``views/<mode>_<corner>.rpt``
   * - ``flat-timing-bad``
     - ``scripts/flat_timing.tcl`` on ``tests/cases/clock_bad``
     - ``clock_bad/flat.rpt``

The inputs are make variables.
Their defaults are the files of the whole sign-off run of each level.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``TOP_LAYOUT``
     - ``build/signoff/bpr_top/layout/final.v``
   * - ``TOP_PARASITICS``
     - ``build/signoff/bpr_top/parasitics`` (``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``)
   * - ``TOP_SIGNOFF_REPORT``
     - ``build/signoff/bpr_top/report.json``
   * - ``COLUMN_LAYOUT``
     - ``build/signoff/bpr_acc_col/layout/final.v``
   * - ``COLUMN_PARASITICS``
     - ``build/signoff/bpr_acc_col/parasitics``
   * - ``COLUMN_VIEWS_DIR``
     - ``build/bpr_acc_col`` (``bpr_acc_col_<corner>.lib``)
   * - ``MEASURE_MODES``, ``MEASURE_CORNERS``
     - ``func shift capture``, ``slow fast``

Each session reads the kit's cell and SRAM Liberty of its corner, the
netlists and the parasitics, then the mode's SDC of the top
(``constraints/bpr_top/<mode>.sdc``) with propagated clocks.
The slow corner takes the slow cells with maximum RC and the fast corner the
fast cells with minimum RC, as sign-off extracted them.
The SDC's 5% derates apply.
A missing file, a setting left empty, a design that does not link and a
loaded net without parasitics each end the session with a ``FAIL`` line.
The last check catches a parasitics file read under the wrong instance.

Clock report
------------

The sinks of a domain are found in the netlist from the domain's port
(``sclk`` or ``cclk``).
The search passes through buffers, inverters, delay cells, the controller's
clock gate and clock multiplexer, and stops at every clock pin of a register
or an SRAM.
A driver's loads are the leaf pins that the timer's wire edges from it reach,
across module boundaries.
A column's ``clk`` is a hierarchical pin, which is no load: the timer's edges
from such a pin belong to one leaf pin of its net, and at the grade's columns
that pin was the top's leaf buffer output, so a search that took hierarchical
pins as loads stopped there (design review R21).

Before any timing is read the report checks what it will walk.
Every leaf instance must be a cell of the libraries read and every macro a
memory: a module that no netlist defines links as an empty box, with a
warning only, and a block linked as its timing abstract shows one clock pin
for all its sinks.
Then a trace backward from every register and macro clock pin, through
combinational arcs to the ports, counts the clock pins that each domain's
port reaches; the search from that port must reach every one of them, or the
report fails and names the first it missed.
The controllers' own flops and the registers and SRAMs inside the columns
are sinks like any other.
The set does not depend on the mode.
``sclk`` has 5,262 sinks, the clock pins of all ten SRAMs among them, and
1,408 of the sinks lie in the four columns.
``cclk`` has 501 sinks.
Release 1.1 and the grade have 5,266 ``sclk`` and 504 ``cclk`` sinks
(run r31).
The ``tclk`` flops of the controllers (``sel_q``, ``dom_q``) belong to no
domain.

For each sink the script takes the late arrival of the edge that the sink
uses, from the pin of the clock that reaches the sink in that mode, with the
late derate of the constraints (1.05).
The search counts inversions, so the falling-edge ADC capture flops are
measured from the falling edge at the pin.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit (the specification's)
   * - insertion delay, max and min
     - latest and earliest sink arrival in the domain
     - max at most 3.0 ns on ``sclk``, 2.7 ns on ``cclk``
   * - skew
     - max minus min over every sink of the domain
     - at most 0.6 ns
   * - SRAM lead
     - earliest register arrival minus earliest SRAM clock pin arrival
     - at most 0.3 ns

Each domain, mode and corner prints a table row, the latest and earliest
sink, the number of sinks on each clock, and one line
``PASS clock <domain> <mode> <corner>`` or ``FAIL ...`` with the limits that
were missed.

In ``shift`` both trees carry ``tclk``.
The figures then count from the ``tclk`` pin through the controller's
multiplexer to every tree sink, and from the domain's own pin to the
controller's nine functional-clock flops, which still run on ``sclk`` or
``cclk``.
The limits of the domain apply to that set as well.

Clock figures
~~~~~~~~~~~~~

Run M1: ``make clock-report`` with the default inputs, on the work tree on
commit ``5488b49``, whose inputs are listed below.

.. list-table::
   :header-rows: 1

   * - domain
     - mode
     - corner
     - max (ns)
     - min (ns)
     - skew (ns)
     - SRAM lead (ns)
     - verdict
   * - ``sclk``
     - ``func``, ``capture``
     - slow
     - 2.045
     - 1.616
     - 0.430
     - 0.012
     - PASS
   * - ``sclk``
     - ``func``, ``capture``
     - fast
     - 0.947
     - 0.646
     - 0.301
     - 0.045
     - PASS
   * - ``sclk``
     - ``shift``
     - slow
     - 2.006
     - 1.576
     - 0.430
     - 0.012
     - PASS
   * - ``sclk``
     - ``shift``
     - fast
     - 0.932
     - 0.632
     - 0.301
     - 0.045
     - PASS
   * - ``cclk``
     - ``func``, ``capture``
     - slow
     - 2.030
     - 1.978
     - 0.051
     - none
     - PASS
   * - ``cclk``
     - ``func``, ``capture``
     - fast
     - 0.942
     - 0.891
     - 0.050
     - none
     - PASS
   * - ``cclk``
     - ``shift``
     - slow
     - 2.081
     - 2.028
     - 0.052
     - none
     - PASS
   * - ``cclk``
     - ``shift``
     - fast
     - 0.934
     - 0.891
     - 0.042
     - none
     - PASS

The earliest ``sclk`` sink is the clock pin of ``u_tap_odd`` in every mode
and corner.
The latest at slow is ``u_tap_ctrl.even_read[34]``.
``func`` and ``capture`` give the same figures, because both pass the gated
functional clock through the multiplexer.

Run M1's inputs:

.. list-table::
   :header-rows: 1

   * - input
     - source
     - state
   * - top netlist and parasitics
     - the top's whole sign-off run, started 23:58 UTC
     - routed 23:54 UTC, 2026-12-22, ``final.def`` sha256 ``15c382bb``
   * - top sign-off figures (``TOP_SIGNOFF_REPORT``)
     - a sign-off run of the same layout with ``--only slack,electrical,clocks``
     - its netlist and parasitics equal the whole run's, but for the SPEF date line
   * - column netlist and parasitics
     - the column's whole sign-off run
     - routed 23:48 UTC, 2026-12-22, ``final.def`` sha256 ``12f73575``
   * - column views (``flat-timing-views``)
     - ``build/bpr_acc_col/bpr_acc_col_{slow,fast}.lib``
     - written 23:48 UTC from the same column layout

Development runs:

- M0, before the top had sign-off files: the top's routing of 23:42 with
  parasitics from the layout tool's own extraction (capacitance scaled by
  1.12 and 0.88 for the corners).
  ``cclk`` failed there in every mode at slow: 4.882 ns of insertion and
  1.995 ns of skew in ``func``, with ``u_rst_cclk.u_release.stage2`` latest.
  The routing of 23:54 replaced that tree, and M1 reads 2.030 ns.
- The column alone (``make clock-report-column``, the column's own SDC and
  sign-off parasitics, clock at its ``clk`` port): 352 sinks, 0.512 ns max,
  0.410 ns min, 0.102 ns skew and 0.027 ns SRAM lead at slow; 0.234, 0.191,
  0.043 and 0.010 ns at fast; the same in every mode.

Bad case
~~~~~~~~

``tests/cases/clock_short_walk`` clocks one flop through a tri-state buffer,
whose output the search does not follow: the report must fail before it
reads parasitics, one sink of two short.
``make s150-clock-sinks-bad`` (in ``make s150-checks``) links the grade's
top once with its columns as their timing abstracts and once without the
column's netlist: both must fail, naming ``u_acc_col0``.

``tests/cases/clock_bad`` holds a three-flop netlist with one block instance,
``u_block``, whose capture flop takes the clock through eight
``sg13g2_dlygate4sd3_1`` cells, with its SDC and a SPEF file for each level.
``make clock-report-bad`` expects the clock report to fail on it, naming both
limits (at slow: 6.655 ns of insertion over 3.0 ns and 6.296 ns of skew over
0.6 ns), and to fail again with ``missing input`` when the block's SPEF file
is absent.

Flat timing
-----------

The flat timing reads the same design as the clock report and adds the
checks that sign-off makes: on-chip variation, recovery and removal, and
clock gating.
For each clock it prints the worst setup and the worst hold slack, each with
its start and end point, and the mean register arrival that the constraints'
port delays count from.
Hold here includes removal and output hold.
It then lists the three worst setup and hold paths in each direction across
the column boundary: into a column from the top, out of a column into the
top, and from one column into another.
A path crosses when its start and end points lie in different levels.
Negative slack prints ``FAIL``, and the target then fails.
Otherwise the target only reports.
``make flat-timing-bad`` times the bad case flat and expects a hold miss
into ``u_block`` (-5.819 ns at slow).

Slack figures
~~~~~~~~~~~~~

Run M1: ``make flat-timing`` on the inputs listed above.
Every slack is positive.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - setup (ns)
     - hold (ns)
   * - ``func``, ``capture``
     - slow
     - ``sclk``
     - 0.900
     - 0.166
   * - ``func``, ``capture``
     - slow
     - ``cclk``
     - 0.407
     - 0.326
   * - ``func``, ``capture``
     - fast
     - ``sclk``
     - 0.746
     - 0.054
   * - ``func``, ``capture``
     - fast
     - ``cclk``
     - 2.968
     - 0.109
   * - ``shift``
     - slow
     - ``tclk``
     - 2.235
     - 0.166
   * - ``shift``
     - slow
     - ``sclk``, ``cclk``
     - 3.356, 3.613
     - 0.323, 0.326
   * - ``shift``
     - fast
     - ``tclk``
     - 2.675
     - 0.054
   * - ``shift``
     - fast
     - ``sclk``, ``cclk``
     - 5.788, 5.896
     - 0.108, 0.109

The worst hold in ``sclk`` (and in ``tclk`` in ``shift``) is inside a column,
from ``u_acc_col2/write_data[11]`` to ``A_DIN[11]`` of its odd bank.

Comparison with the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off run of the same layout gives the worst slack of each mode
and corner with each column by its Liberty view.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup flat (ns)
     - setup sign-off (ns)
     - hold flat (ns)
     - hold sign-off (ns)
   * - ``func``, ``capture``
     - slow
     - 0.407
     - 0.407
     - 0.166
     - 0.323
   * - ``func``, ``capture``
     - fast
     - 0.746
     - 0.745
     - 0.054
     - 0.097
   * - ``shift``
     - slow
     - 2.235
     - 2.232
     - 0.166
     - 0.323
   * - ``shift``
     - fast
     - 2.675
     - 2.680
     - 0.054
     - 0.097

Setup agrees within 5 ps, because the worst setup paths lie in the top
(``m_axis_tready`` at slow, ``adc_data[14]`` at fast, ``test_dom`` in
``shift``).
The largest difference, 5 ps on ``test_dom`` in ``shift`` at fast, comes
from the port reference.
The SDC counts port delays from the mean clock arrival at the registers, and
flat that mean includes the columns' 1,408 flops.
Both targets print it: 0.710 ns for ``tclk`` flat against 0.705 ns with the
views.
Hold is 0.157 ns worse flat at slow and 0.043 ns worse at fast.
The difference is the column's internal write-data hold into its SRAM, which
the top's sign-off cannot see, since the Liberty view has no internal paths.
The flat figures equal the column's own sign-off hold (0.165 ns at slow,
0.054 ns at fast, on the same path) within 1 ps.
``make flat-timing-views`` times the top with the column views in the same
script and reproduces the top's sign-off figures within 2 ps, so the two
sessions differ only in how the columns are modelled.

Paths across the boundary move by tens of picoseconds between the two
models, ``func`` at slow and fast:

.. list-table::
   :header-rows: 1

   * - direction
     - check
     - worst path
     - flat slow / fast (ns)
     - views slow / fast (ns)
   * - into a column
     - recovery
     - ``u_rst_sclk`` release to the column's reset flops
     - 1.615 / 5.049
     - 1.635 / 4.999
   * - into a column
     - setup (``capture``)
     - ``u_acc_feed.col_y_bins`` to ``y_bins``
     - 2.048 / 5.397
     - 2.036 / 5.366
   * - into a column
     - hold
     - ``u_acc_feed.col_y_valid[0]`` to ``u_acc_col0``
     - 1.207 / 0.430
     - 1.227 / 0.458
   * - out of a column
     - setup
     - ``u_acc_col1/sum_valid`` to ``u_acc_feed.mom_sums[35]``
     - 3.171 / 5.804
     - 3.228 / 5.821
   * - out of a column
     - hold
     - ``u_acc_col2/sum_bins[60]`` to ``u_acc_feed.mom_sums[60]``
     - 1.269 / 0.463
     - 1.228 / 0.448

Flat timing sees the column's flops later than its views do: launch from a
column is later (setup out 57 ps worse, hold out 41 ps better at slow), and
capture in a column is later (setup in 12 to 31 ps better, hold in 20 to
28 ps worse).
The recovery check ends at different points in the two models, at the
column's ``rst_n`` pin in the view and at each reset flop flat.
The views were written by the layout flow from its own extraction at nominal
capacitance, with an ideal edge at ``clk``.
The flat session has sign-off's corner parasitics in the column and the
top's real clock transition at each column's ``clk`` pin.
No path between two columns exists in any mode.
Every boundary path keeps at least 0.43 ns of hold and 1.6 ns of setup or
recovery slack in both models.

Run M2 on the signed-off layouts
--------------------------------

Run M2 repeats both targets with the default inputs after the whole sign-off
runs of both levels that passed at 01:52 and 02:13 UTC on 2026-12-23 (commit
10482ff, top routed 01:10 UTC, column routed 23:42 UTC; ``runs/signoff.csv``).
The M1 figures above are from the earlier layout of 23:54 UTC and stand as
its record.

.. list-table::
   :header-rows: 1

   * - domain
     - mode
     - corner
     - max (ns)
     - min (ns)
     - skew (ns)
     - SRAM lead (ns)
     - verdict
   * - ``sclk``
     - ``func``, ``capture``
     - slow
     - 2.161
     - 1.962
     - 0.199
     - 0.013
     - PASS
   * - ``sclk``
     - ``func``, ``capture``
     - fast
     - 0.972
     - 0.831
     - 0.141
     - -0.039
     - PASS
   * - ``sclk``
     - ``shift``
     - slow
     - 2.156
     - 1.957
     - 0.199
     - 0.013
     - PASS
   * - ``sclk``
     - ``shift``
     - fast
     - 0.968
     - 0.831
     - 0.137
     - -0.035
     - PASS
   * - ``cclk``
     - ``func``, ``capture``
     - slow
     - 2.064
     - 2.015
     - 0.049
     - none
     - PASS
   * - ``cclk``
     - ``func``, ``capture``
     - fast
     - 0.940
     - 0.876
     - 0.064
     - none
     - PASS
   * - ``cclk``
     - ``shift``
     - slow
     - 2.134
     - 2.057
     - 0.078
     - none
     - PASS
   * - ``cclk``
     - ``shift``
     - fast
     - 0.956
     - 0.876
     - 0.080
     - none
     - PASS

A negative SRAM lead means that the SRAM clock pins arrive after the earliest
register, inside the skew window.

Flat timing of the top with all four columns, worst slack per clock:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - setup (ns)
     - hold (ns)
   * - ``func``, ``capture``
     - slow
     - ``sclk`` / ``cclk``
     - 0.932 / 0.110
     - 0.166 / 0.329
   * - ``func``, ``capture``
     - fast
     - ``sclk`` / ``cclk``
     - 0.815 / 2.834
     - 0.054 / 0.110
   * - ``shift``
     - slow
     - ``sclk`` / ``cclk`` / ``tclk``
     - 4.798 / 5.591 / 1.874
     - 0.321 / 0.329 / 0.166
   * - ``shift``
     - fast
     - ``sclk`` / ``cclk`` / ``tclk``
     - 6.241 / 6.751 / 2.530
     - 0.108 / 0.110 / 0.054

The flat worst setup slack, 0.110 ns on ``cclk`` (``m_axis_tready`` to the
readout register), equals the top's own sign-off figure.
The flat worst hold slack at fast, 0.054 ns, is the column's internal path to
its SRAM data input, which the column's own sign-off reports alike.

Open points
-----------

- Run M1 compared with the sign-off figures of the run with ``--only
  slack,electrical,clocks``, because the whole run of the top had not written
  its report yet.
- The clock report takes late arrivals at each sink.
  Early arrivals (0.95 derate) make every figure about 10% smaller.
- Every sink in this kit's library takes the rising edge of its clock pin,
  and every clock has the default waveform; the script relies on both.

Run r19 on the release layouts
------------------------------

Run r19 repeats both targets with the default inputs, after the whole
sign-off runs of ``make signoff`` from a clean checkout of commit b4dd331
(record r19_release_signoff).
The layout is that of r17.

.. list-table::
   :header-rows: 1

   * - domain
     - mode
     - corner
     - max (ns)
     - min (ns)
     - skew (ns)
     - SRAM lead (ns)
     - verdict
   * - ``cclk``
     - ``capture``
     - slow
     - 2.081
     - 2.007
     - 0.074
     - none
     - PASS
   * - ``cclk``
     - ``capture``
     - fast
     - 0.965
     - 0.878
     - 0.087
     - none
     - PASS
   * - ``cclk``
     - ``func``
     - slow
     - 2.081
     - 2.007
     - 0.074
     - none
     - PASS
   * - ``cclk``
     - ``func``
     - fast
     - 0.965
     - 0.878
     - 0.087
     - none
     - PASS
   * - ``cclk``
     - ``shift``
     - slow
     - 2.008
     - 1.488
     - 0.519
     - none
     - PASS
   * - ``cclk``
     - ``shift``
     - fast
     - 0.878
     - 0.673
     - 0.205
     - none
     - PASS
   * - ``sclk``
     - ``capture``
     - slow
     - 2.182
     - 1.936
     - 0.246
     - 0.007
     - PASS
   * - ``sclk``
     - ``capture``
     - fast
     - 0.956
     - 0.802
     - 0.154
     - -0.022
     - PASS
   * - ``sclk``
     - ``func``
     - slow
     - 2.182
     - 1.936
     - 0.246
     - 0.007
     - PASS
   * - ``sclk``
     - ``func``
     - fast
     - 0.956
     - 0.802
     - 0.154
     - -0.022
     - PASS
   * - ``sclk``
     - ``shift``
     - slow
     - 2.149
     - 1.904
     - 0.246
     - 0.015
     - PASS
   * - ``sclk``
     - ``shift``
     - fast
     - 0.943
     - 0.802
     - 0.141
     - -0.009
     - PASS

Flat timing passes in every mode and corner: worst setup +0.777 ns and
worst hold +0.061 ns, both in ``func`` and ``capture`` at fast, the hold
at a column SRAM's data input.

Power breakdown
---------------

Run r33 (commit 33b80e5, release 1.2.1): ``make power-breakdown`` on its
build reads each grade top's sign-off power check and prints these tables
(``scripts/power_breakdown.py``); run r31's build gives the same tables, line
for line.
All figures hold in mode ``func`` at the typical corner ``typ_1p20V_25C``,
on the workload run ``test=workload`` (seed 11), with the routed parasitics.
Sign-off's activity comes from a run without cell delays, so glitch power is
left out.

The script reads ``instances.tsv``, ``clocks.log``, ``power.tcl`` and the
activity of ``build/signoff/NAME/`` for the top and for its column, each
``report.json``, the top's ``layout/final.v`` and the bench's workload log.
Each column copy counts with the total of the column's own run, as the top's
report counts it.
A register names its unit.
A synthesis cell (``_NNNNN_``) goes to the unit whose registers or SRAM
inputs its fan-out reaches first, through other synthesis cells and repair
buffers, else to the unit whose outputs its fan-in reaches first.
Cells that the flow adds stay in rows of their own.
The energy per record is the window's energy over the records that the
workload run makes: 3584 records in both grades (the bench's ``records
matched`` line), over 267.166 us (133 MHz grade) and 252.416 us (S150).
That gives 4.786 nJ a record at the 133 MHz grade and 5.094 nJ at S150.
Register clock gates (``sg13g2_slgcp_1``) stand in a row of their own in
both tables.
Neither grade has one, and the tables below leave that empty row out.
The script fails when an instance falls in no row, when either table misses
the reported total by over 0.5 %, or on a missing file or an unread line.
With ``--load-rates`` it also gives each register group's change rate, and
with a gating plan it prices the plan against those rates (Release 1.3,
Load rates and expected saving).
There it fails when a group changes in more cycles than its planned load
rate.
``make power-breakdown-bad`` shows each of these four failures on the cases
in ``tests/cases/power_breakdown_bad``.

By unit
~~~~~~~

The 133 MHz grade is ``bpr_top`` with ``bpr_acc_col`` at 7.5 ns: release
1.0's layout, which release 1.1's ECO changes by 223 cells in the ``cclk``
side; its columns are release 1.1's.
S150 is ``bpr_top_s150`` with ``bpr_acc_col_s150`` at 6.666 ns.

.. list-table::
   :header-rows: 1

   * - unit or flow cells
     - 1.1 (mW)
     - 1.1 (pJ/record)
     - 1.1 share
     - S150 (mW)
     - S150 (pJ/record)
     - S150 share
   * - ``u_acc_col0`` to ``u_acc_col3``, 4 copies of the column's own run
     - 16.712
     - 1245.6
     - 26.0 %
     - 18.584
     - 1308.8
     - 25.6 %
   * - ``u_fir`` (per-slot FIR)
     - 10.992
     - 819.4
     - 17.1 %
     - 12.408
     - 873.9
     - 17.2 %
   * - clock tree buffers and delays
     - 9.881
     - 736.6
     - 15.4 %
     - 11.714
     - 825.0
     - 16.2 %
   * - ``u_cclk_side`` (cclk side: FIFO, AXI4-Stream, register port)
     - 8.798
     - 655.9
     - 13.7 %
     - 9.701
     - 683.2
     - 13.4 %
   * - ``u_moments`` (moment unit)
     - 6.038
     - 450.1
     - 9.4 %
     - 6.701
     - 471.9
     - 9.3 %
   * - repair buffers
     - 2.087
     - 155.6
     - 3.3 %
     - 2.308
     - 162.5
     - 3.2 %
   * - ``u_front`` (ADC front end)
     - 1.766
     - 131.6
     - 2.8 %
     - 1.992
     - 140.3
     - 2.8 %
   * - ``u_tap_ctrl`` (tap bank control)
     - 1.580
     - 117.8
     - 2.5 %
     - 1.779
     - 125.3
     - 2.5 %
   * - ``u_acc_feed`` (accumulator column feed)
     - 1.459
     - 108.8
     - 2.3 %
     - 1.658
     - 116.8
     - 2.3 %
   * - ``u_tap_odd`` (tap bank, odd slots)
     - 1.328
     - 99.0
     - 2.1 %
     - 1.465
     - 103.2
     - 2.0 %
   * - ``u_tap_even`` (tap bank, even slots)
     - 1.326
     - 98.8
     - 2.1 %
     - 1.466
     - 103.3
     - 2.0 %
   * - ``u_lms`` (sign-sign LMS)
     - 1.186
     - 88.4
     - 1.8 %
     - 1.326
     - 93.4
     - 1.8 %
   * - ``u_record`` (record builder)
     - 0.727
     - 54.2
     - 1.1 %
     - 0.825
     - 58.1
     - 1.1 %
   * - timing repair, remapped logic
     - 0.092
     - 6.9
     - 0.1 %
     - 0.150
     - 10.5
     - 0.2 %
   * - ``u_occ_sclk`` (sclk controller)
     - 0.077
     - 5.7
     - 0.1 %
     - 0.088
     - 6.2
     - 0.1 %
   * - ``u_occ_cclk`` (cclk controller)
     - 0.059
     - 4.4
     - 0.1 %
     - 0.059
     - 4.2
     - 0.1 %
   * - hold buffers
     - 0.040
     - 3.0
     - 0.1 %
     - 0.039
     - 2.7
     - 0.1 %
   * - port buffers
     - 0.037
     - 2.7
     - 0.1 %
     - 0.036
     - 2.5
     - 0.0 %
   * - ``u_rst_sclk`` (sclk reset synchronizer)
     - 0.013
     - 1.0
     - 0.0 %
     - 0.014
     - 1.0
     - 0.0 %
   * - ``u_rst_cclk`` (cclk reset synchronizer)
     - 0.009
     - 0.7
     - 0.0 %
     - 0.009
     - 0.6
     - 0.0 %
   * - scan output gates
     - 0.000
     - 0.0
     - 0.0 %
     - 0.000
     - 0.0
     - 0.0 %
   * - antenna diodes
     - 0.000
     - 0.0
     - 0.0 %
     - 0.000
     - 0.0
     - 0.0 %
   * - top glue, no unit reached
     - 0.000
     - 0.0
     - 0.0 %
     - 0.002
     - 0.1
     - 0.0 %
   * - fill
     - 0.000
     - 0.0
     - 0.0 %
     - 0.000
     - 0.0
     - 0.0 %
   * - total (report)
     - 64.207
     - 4786.3
     - 100.0 %
     - 72.322
     - 5093.5
     - 100.0 %

By kind
~~~~~~~

Each kind row holds dynamic power; all leakage stands in its own row.
The clock network is every cell whose output carries a clock: tree
buffers, the clock controllers' gates and muxes, and the delay cells on
clock nets.
The report gives power per instance, not per pin, so the registers'
clock-pin internal power stays in the registers row; the tree buffers'
switching power holds the charge of the clock pins.
The columns' kinds count four times.

.. list-table::
   :header-rows: 1

   * - kind
     - 1.1 (mW)
     - 1.1 (pJ/record)
     - 1.1 share
     - S150 (mW)
     - S150 (pJ/record)
     - S150 share
   * - registers
     - 32.892
     - 2451.9
     - 51.2 %
     - 36.864
     - 2596.3
     - 51.0 %
   * - clock network: tree buffers, gates, muxes
     - 12.549
     - 935.5
     - 19.5 %
     - 14.610
     - 1029.0
     - 20.2 %
   * - combinational logic
     - 7.377
     - 549.9
     - 11.5 %
     - 8.377
     - 590.0
     - 11.6 %
   * - SRAM, accumulator banks
     - 6.146
     - 458.1
     - 9.6 %
     - 6.536
     - 460.3
     - 9.0 %
   * - repair, port and hold buffers
     - 2.636
     - 196.5
     - 4.1 %
     - 3.058
     - 215.4
     - 4.2 %
   * - SRAM, tap banks
     - 2.597
     - 193.6
     - 4.0 %
     - 2.866
     - 201.8
     - 4.0 %
   * - leakage
     - 0.010
     - 0.8
     - 0.0 %
     - 0.011
     - 0.7
     - 0.0 %
   * - total (report)
     - 64.207
     - 4786.3
     - 100.0 %
     - 72.322
     - 5093.5
     - 100.0 %

The three largest shares
~~~~~~~~~~~~~~~~~~~~~~~~

Figures from runs r31 and r33 at the 133 MHz grade; S150 shows the same order.
The script's register and SRAM tables give the toggle rates and the
accesses.

- The four columns take 16.712 mW (26.0 %).
  A copy's two accumulator banks take 1.537 mW of its 4.178 mW.
  Each bank makes 0.201 reads and 0.201 writes per slot: one read and one
  write per result, at the minimum that the function needs.
  Its 350 registers take 1.815 mW at 0.042 Q toggles per cycle.
  ``even_word``, ``odd_word``, ``write_data`` and ``sum_bins`` load on every
  cycle, and data arrives in 0.4 of the slots.
- ``u_fir`` takes 10.992 mW (17.1 %).
  Its 700 registers take 5.097 mW at 0.225 Q toggles per cycle.
  The window shifts in four new ADC samples on every cycle, and the
  carry-save tree behind it (5.9 mW of synthesis cells) follows the data.
  This is the function's own activity.
- The clock tree buffers take 9.881 mW (15.4 %).
  No register clock is gated: the only clock gates are the two clock
  controllers', enabled in ``func``.
  Every register's clock pin toggles on every cycle, whatever its data.
  A register whose data never toggles still takes about 6 uW on ``sclk``
  and 4.4 uW on ``cclk`` (``u_occ_sclk`` and ``u_rst_cclk``, all idle).

``u_cclk_side`` follows at 8.798 mW (13.7 %): 83.7 % of its 1764 registers
are idle, mostly the FIFO's 8 entries of 128 bits, each written once in 8
records and clocked by ``sclk`` on every cycle.
The tap banks make 0.50 reads per slot each, one tap read per slot in all,
and 0.23 writes per slot each.
