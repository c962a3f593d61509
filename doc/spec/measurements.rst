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
