Speed grade S150
================

The speed grade S150 runs release 1.1's function with ``sclk`` at 6.666 ns
(150.02 MHz), for the ADC family's 600 MS/s part.
It is a new layout of both levels, not an ECO on release 1.1's database.
Release 1.1 stays the 133.33 MHz grade and is built as before.
The chip takes either grade in the same slot.
The unit pages give release 1.1's figures, and this page gives what the
grade changes.
Figures of release 1.1 are from its sign-off, run r24, unless a line names
another run.

Levels and sources
------------------

.. list-table:: Levels of the grade
   :header-rows: 1

   * - configuration
     - module
     - holds
     - copies
   * - ``bpr_top_s150``
     - ``bpr_top``
     - all logic but the accumulator columns, the two tap banks
     - 1
   * - ``bpr_acc_col_s150``
     - ``bpr_acc_col_s150``
     - one accumulator column, its even and odd bank and their read-modify-write
     - 4 (``u_acc_col0`` to ``u_acc_col3``)

Each configuration includes the locked limits of its own name.
The RTL is release 1.1's, which is the frozen RTL with the drop count clear
patch applied to a copy.
The grade's source copy renames the column module ``bpr_acc_col`` to
``bpr_acc_col_s150`` in its file name, in its module name and in the four
instances in ``bpr_top``.
No other line of the copy differs from release 1.1's sources.
The grade's layout scripts are in ``flow/s150``, and its constraints are in
``constraints/bpr_top_s150`` and ``constraints/bpr_acc_col_s150``.
Release 1.0 and release 1.1 files are not changed by the grade.

What changes
------------

.. list-table:: The grade against release 1.1
   :header-rows: 1

   * - item
     - release 1.1
     - grade S150
   * - ``sclk`` period in ``func``, ``capture`` and ``shift``
     - 7.5 ns (133.33 MHz)
     - 6.666 ns (150.02 MHz)
   * - ADC sample rate
     - 533 MS/s
     - 600 MS/s
   * - one turn, 2,048 ``sclk`` cycles
     - 15.36 us
     - 13.65 us
   * - records with a 1-turn window and ``m_axis_tready`` high
     - one per 30 ns in, one per 20 ns out
     - one per 26.7 ns in, one per 20 ns out
   * - tap loop, 12 ``sclk`` cycles
     - 90 ns
     - 80 ns, with the same stages
   * - ADC capture edge at the pin at a 50% high time
     - 3.75 ns after the rise, 0.35 ns after the 3.4 ns settle
     - 3.333 ns after the rise, 0.067 ns before the settle
   * - ``sclk`` high time the design is built for
     - not specified, its tolerance given by the Interface page, section Speed grade S150
     - 3.000 to 3.667 ns (45% to 55%)
   * - ``sclk`` uncertainty between opposite edges, setup / hold
     - 0.22 / 0.05 ns
     - 0.553 / 0.383 ns
   * - column boundary budgets, top / column
     - 5.0 / 2.5 ns
     - 4.2 / 2.466 ns
   * - column cell name in every view
     - ``bpr_acc_col``
     - ``bpr_acc_col_s150``
   * - column hold margin at repair
     - 0.1 ns
     - 0.2 ns
   * - column supply straps
     - one ``VDD`` and ``VSS`` pair off the 76.8 um pitch at the east edge
     - every TopMetal1 strap on the 76.8 um pitch
   * - SRAM clock lead over the registers
     - 0.016 ns at most, as built
     - 0.3 ns on all ten banks, as planned
   * - ADC capture leaf
     - in the tree's window as built
     - late in the ``sclk`` skew window, listed as useful skew

The register map, ``ID`` revision 0x02 and NTAPS = 5 do not change.

Duty cycle of ``sclk``
----------------------

The ADC forwards ``sclk`` with the samples, and the capture flops take the
samples on its falling edge.
At 6.666 ns the capture margin depends on the clock's high time, which the
requirements do not give.
The grade is built for a high time of 45% to 55% of the period, 3.000 ns to
3.667 ns at the pin.

The SDC keeps the fall at half the period, 3.333 ns.
It adds 0.333 ns to the setup and hold uncertainty of every path between
opposite edges of ``sclk``, rise to fall and fall to rise.
Such a path takes 0.553 ns of setup and 0.383 ns of hold uncertainty,
against 0.22 ns and 0.05 ns between like edges.
Sign-off therefore times the 45% high time in setup and the 55% high time
in hold.

Only the 33 capture flops (``u_front.capture_data`` and
``u_front.capture_rev``) use the falling edge.
The paths between opposite edges are the ADC ports into these flops, the
flops into the retime stage and the slot counter, and the domain reset into
their asynchronous clears.

ADC capture
-----------

The ADC data settle 3.4 ns after the rise at the pin and change 0.5 ns after
the next rise.
In the bounds below, d is the delay of the port buffer and wire to the
capture flop, t_su and t_h are the flop's setup and hold, and L is the
insertion delay of the capture flops' falling edge, derated as sign-off times
it.

* Setup: 3.4 + d + t_su + 0.22 + 0.333 <= 3.333 + L, so
  L >= 0.620 ns + d + t_su.
* Hold: 3.333 + L + t_h + 0.383 <= 6.666 + 0.5 + d, so
  L <= 3.45 ns + d - t_h.

The setup bound is a floor on the capture leaf's insertion delay.
A faster tree at the corner is a setup failure, not a gain.

.. list-table:: ADC capture bounds with release 1.1's paths, ``func`` and ``capture``
   :header-rows: 1

   * - figure
     - fast
     - slow
   * - setup path
     - ``adc_data[22]``, data rise
     - ``adc_data[22]``, data fall
   * - d, setup path
     - 0.053 ns
     - 0.127 ns
   * - t_su
     - 0.131 ns
     - 0.345 ns
   * - L, early derate (0.95)
     - 0.827 ns
     - 1.898 ns
   * - floor on L
     - 0.803 ns
     - 1.091 ns
   * - setup slack at a 45% high time
     - +0.024 ns
     - +0.807 ns
   * - hold path
     - ``adc_data[18]``, data fall
     - ``adc_data[18]``, data fall
   * - d, hold path
     - 0.039 ns
     - 0.093 ns
   * - t_h
     - -0.094 ns
     - -0.227 ns
   * - L, late derate (1.05)
     - 0.917 ns
     - 2.106 ns
   * - ceiling on L
     - 3.583 ns
     - 3.770 ns
   * - hold slack at a 55% high time
     - +2.666 ns
     - +1.664 ns

The setup figures at fast are from sign-off's setup report of
``bpr_top-eco``.
Sign-off's other reports list only their worst paths, which are not ADC
paths.
The other figures are those of the same paths as the Liberty comparison of
run r25 times them on run r24's build, at sign-off's slack of +1.557 ns
(setup, slow), +3.416 ns (hold, fast) and +2.414 ns (hold, slow).
Each slack at the grade is release 1.1's less 0.750 ns: 0.417 ns of the
shorter half period and 0.333 ns of the duty cycle uncertainty.

The 3.0 ns limit on insertion delay keeps the ceiling at both corners.
The floor binds at fast, where release 1.1's tree would leave +0.024 ns.
The grade therefore places the capture leaf late in the ``sclk`` skew
window, between the floor and the 0.6 ns skew limit, as useful skew listed
with its reason.
The grade's clock report gives the capture leaf 0.895 to 0.998 ns at fast and
2.004 to 2.240 ns at slow, the latest ``sclk`` sinks at both corners
(run r29).
The clock report takes late arrivals (1.05 derate), in which the fast floor
is about 0.89 ns.
The latest arrival that the skew limit allows is 0.6 ns after the domain's
earliest sink.
In release 1.1 the capture flops' late arrival at fast is 0.917 ns, inside
the ``sclk`` window of 0.802 ns to 0.954 ns that the clock report gives in
``func`` at fast.

The late leaf moves margin between the capture flops' other paths.
The domain reset into their clears (recovery, rise to fall) kept +0.949 ns at
slow in release 1.1, which is +0.199 ns at a 45% high time of the grade, and
each picosecond of lateness adds to it.
The path from ``capture_rev`` into the slot counter (fall to rise) kept
+1.509 ns at slow, which is +0.759 ns at a 55% high time of the grade, and
each picosecond of lateness takes from it.

SRAM read
---------

The SRAM's clock to data out is 5.22 ns at slow, 5.48 ns with the 5% late
derate.
With 0.22 ns of uncertainty and the scan flop's 0.34 ns setup, 0.63 ns of
the 6.666 ns cycle is left for wire and clock skew.
With the SRAM clock 0.3 ns ahead of the read flops, 0.93 ns is left.
The plan took that lead on all ten banks.
The grade's layout does not take it.
At the top the two tap banks are already the earliest ``sclk`` sinks, 0.038 ns
ahead of the earliest register at slow, and the capture leaf holds the late
end of the window (run r27).
Over every sink, the columns' included, the earliest ``sclk`` sink is a
record flop of the top, 0.017 ns ahead of the earliest bank at slow
(run r31).
A lead of 0.3 ns would put the slow ``sclk`` skew over its 0.6 ns limit.
The reads meet their setup without it: +0.581 ns at slow at the top
(``u_tap_odd`` into ``u_tap_ctrl.odd_read``, run r27) and +0.587 ns in the
column (``u_acc_even`` into ``even_word``, run r26), against the 0.63 ns that
the budget leaves.
Release 1.1 kept a lead of 0.016 ns at most.

Column boundary
---------------

Every port of the column is a flop on both sides of the boundary, so each
path across it has one cycle.
The grade gives the top 4.2 ns and the column 2.466 ns of the 6.666 ns
cycle, against 5.0 ns and 2.5 ns of 7.5 ns in release 1.1.
The shorter period comes out of the top's share.
Release 1.1's flat timing at slow kept +1.857 ns on the top's paths into the
columns and +3.054 ns on the paths out of them, more than the 0.834 ns that
the period loses.

.. list-table:: Column timing
   :header-rows: 1

   * - figure
     - release 1.1
     - grade S150
   * - column setup, worst of every mode and corner
     - +0.858 ns at slow (``y_valid`` input)
     - +0.587 ns at slow (SRAM read, run r26)
   * - column hold, worst of every mode and corner
     - +0.061 ns at fast (``write_data`` to the SRAM data input)
     - +0.164 ns at fast (run r26)
   * - hold margin at repair
     - 0.1 ns
     - 0.2 ns

The grade's column views, which the top's flow and sign-off read, are
written from sign-off's parasitics, which take the kit's via resistance, and
carry sign-off's derates on clock-to-output.
The floorplan of the grade's column takes out the row stubs east of the
banks.
The grid generator then has no strip to repair there, and every TopMetal1
strap of the column lies on the 76.8 um pitch.

FIFO
----

With a 1-turn window a record enters the FIFO every four ``sclk`` cycles,
37.5 M records/s, and leaves every two ``cclk`` cycles, 50 M records/s,
while ``m_axis_tready`` is high.
The FIFO drains faster than it fills, as in release 1.1 (33.3 M records/s).
The bench's workload run at 6.666 ns measures a slot period of 4.000 cycles,
at most 1 record outstanding and a headroom of 7 of the 8 records (run r26).

Utilization
-----------

The grade keeps release 1.1's outline of 2165.28 x 1353.24 um.
On that outline each 1% of cell area moves the starting utilization by about
0.2 points.
Synthesis keeps the starting utilization within 52.5% to 53.5% by area
recovery, and leaves buffering and sizing to placement.
The first synthesis at 6.666 ns gives the top 26,243 cells and an area of
606,784 um2 with its two tap banks, against 606,045 um2 in release 1.1, and
the floorplan a starting utilization of 53.15% (run r27).
A figure outside the band would stand as a listed miss with its cause, and
the outline would not change, because the chip's slot fixes it.

Power and IR drop
-----------------

The workload power of release 1.1 is 64.31 mW.
Scaled by the clock ratio of 1.125 it becomes about 72 mW.
The figure is an upper estimate, because the ``cclk`` domain and leakage do
not scale with ``sclk``.
The static IR drop shares stay 2% at the top and 1% in the column.
Release 1.1 measured 0.086% and 0.082%, and the same ratio gives about 0.10%
and 0.09% (estimate).

Cell names
----------

The grade's column is a different layout from release 1.1's column.
Every view of the grade (LEF, GDS, Liberty and netlists) therefore names it
``bpr_acc_col_s150``, and the grade's top refers to that name.
A chip library that holds both grades cannot then put release 1.1's column
under the grade's top, or the grade's column under release 1.1's top.
The grade's sign-off and flat timing read the column only from the grade's
own build (``build/bpr_acc_col_s150``).
The top keeps the module name ``bpr_top`` in the grade's layout, sign-off and
LVS.
The grade's hand-off views name it ``bpr_top_s150``: the GDS top cell, the LEF
macro, the Liberty library and cell, the netlist module and the SPEF design
name are renamed on copies of the views, and the step fails if the old name
is left anywhere in them.
No view of the grade then shares a cell name with release 1.1's views unless
the content is equal, which ``make s150-cell-names`` checks.

Pin compatibility
-----------------

The grade keeps release 1.1's outline, ports, pin positions and pin order,
and the macro sites of the top.
The configuration ``bpr_top_s150`` has a [frozen] table against release
1.1's routed layout (``build/bpr_top_eco/final.def``) that keeps ``ports``,
``pins``, ``pin_order`` and ``outline``.
Its reason is that the grade takes release 1.1's slot in the chip.
Placement, clock tree and routing are not frozen, since the grade is a new
layout.

.. list-table:: Kept from release 1.1's routed layout
   :header-rows: 1

   * - item
     - figure
   * - outline
     - 2165.28 x 1353.24 um, aspect 1.600
   * - ``u_tap_even``, ``u_tap_odd``
     - MX at 10.56, 207.90 um, R0 at 10.56, 406.68 um
   * - ``u_acc_col0``, ``u_acc_col1``
     - R0 at 7.68, 544.32 um and 7.68, 888.30 um
   * - ``u_acc_col2``, ``u_acc_col3``
     - MY at 1304.64, 544.32 um and 1304.64, 888.30 um
   * - ports, pins and pin order
     - as release 1.1, held by the frozen check

What stays as in release 1.1
----------------------------

* The function, the RTL, the register map, ``ID`` revision 0x02 and NTAPS = 5.
* ``cclk`` at 10.0 ns and ``tclk`` at 40.0 ns, and every uncertainty between
  like edges.
* The ADC budget (0.5 ns and 3.4 ns after ``sclk`` rises at the pin), the
  readout, register and scan budgets, and port drivers and loads.
* One slot every four ``sclk`` cycles, the tap loop's stages and its
  12-cycle bound.
* Skew of at most 0.6 ns within ``sclk`` and within ``cclk`` and insertion
  delay of at most 3.0 ns and 2.7 ns, in every mode at slow and fast.
* The clock controllers and the structure of both trees.
* The outline, the layers, the grid's pitch and offset, and the IR drop
  shares.
* Eight scan chains in balance, headed by the falling-edge flops.
  In ``capture`` the two functional pulses come 6.666 ns apart.
* The testbench, release 1.1's as patched for the drop count clear, run with
  ``+period_ns=6.666``.
  It drives ``adc_data`` and ``adc_rev`` 1.0 ns after each rise, before the
  fall at 3.333 ns.
  Its ``drops_clear`` run stops ``sclk`` from 1 edge to the clear's cycle
  and past it, 1 to 15 edges at 6.666 ns (design review R20).
  The run with the test's own seed then saturates the drop count at 65535
  and clears it; the run with ``+seed=4`` leaves that to it, so that the
  twelve runs stay within the bench's 40 s (run r33 took 43.8 s with both).
  Throughput stays at ``FIGURE slot_period_cycles`` 4.0 at most.
* The project's own checks, which run on the grade's routed top as on
  release 1.1's: the clock report, flat timing, the scan flush, the
  four-state check, the controller simulation at slow and fast and the select
  timing.
