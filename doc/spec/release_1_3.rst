Release 1.3
===========

Release 1.3 gates the register clocks of the 133 MHz grade.
Its goal is 20% less power in acquisition than release 1.1.
It runs release 1.1's function at the same clocks, in the same slot of the
chip, with the same pins.
It is a new layout of both levels, not an ECO on release 1.1's database.
Release 1.1 stays as released and is built as before.
Figures of release 1.1 on this page are from run r35 in the power window
and from run r33 over the whole workload run, on release 1.1's routed
build.
Release 1.3's figures are from run r45 in the window, on its routed build, and from run r46 over the whole
workload run, on the same build.
The measured saving by unit below compares run r42's build (before the held bins words of run r45) with release 1.1;
the Targets table gives run r45's.

Levels and sources
------------------

.. list-table:: Levels of release 1.3
   :header-rows: 1

   * - configuration
     - module
     - holds
     - copies
   * - ``bpr_top_lp``
     - ``bpr_top``
     - all logic but the accumulator columns, the two tap banks
     - 1
   * - ``bpr_acc_col_lp``
     - ``bpr_acc_col_lp``
     - one accumulator column, its even and odd bank and their read-modify-write
     - 4 (``u_acc_col0`` to ``u_acc_col3``)

Each configuration includes the locked limits of its own name.
The RTL is release 1.1's with the column module renamed ``bpr_acc_col_lp``,
plus one patch of load enables.
The patch adds no stage and moves no latency.
It touches no crossing's scheme and no stage of the tap loop.
The Load enables page gives its register table.
Every view of the release names the column ``bpr_acc_col_lp``, and the top
refers to that name.

What does not change
--------------------

.. list-table:: Release 1.3 against release 1.1
   :header-rows: 1

   * - item
     - release 1.1 and release 1.3
   * - function, register map, records
     - release 1.1's, ``ID`` revision 0x02
   * - throughput
     - one slot every four ``sclk`` cycles
   * - clocks and uncertainty
     - ``sclk`` 7.5 ns, ``cclk`` 10 ns, ``tclk`` 40 ns in ``shift``
   * - port budgets
     - release 1.1's, column boundary 5.0 ns at the top and 2.5 ns in the column
   * - clock skew, every mode, slow and fast
     - at most 0.6 ns within each domain
   * - insertion delay, every mode, slow and fast
     - at most 3.0 ns ``sclk`` and 2.7 ns ``cclk``, controller included
   * - static IR drop
     - at most 2% at the top and 1% in the column
   * - outline, pins, pin order, layers
     - release 1.1's, kept by sign-off ``frozen``
   * - NTAPS, SRAMs
     - 5 taps, ten 256 x 64 SRAMs (two tap banks, eight accumulator banks)

Power scenario
--------------

The block's operating state is acquisition.
In acquisition every slot of every turn has data, windows close, and
records leave.
Configuration is a short phase before it.

The locked bench's workload run (seed 11) lasts 267.2 us, and 46% of it is
configuration.
RTL simulation of the run at 7.5 ns places its phases.

.. list-table:: Phases of the workload run, RTL simulation at 7.5 ns
   :header-rows: 1

   * - event
     - time (us)
   * - ``CTRL.run`` set
     - 124.0
   * - first record leaves
     - 139.05
   * - ``CTRL.run`` cleared
     - 231.5
   * - last record leaves
     - 246.5
   * - end of the run
     - 267.2

During configuration most registers hold their data.
A whole-run average gives them weight, and gating saves most there, so it
flatters gating.
The release's figures are therefore sign-off's ``power_mw`` at the typical
corner ``typ_1p20V_25C`` in ``func`` over five turns of steady acquisition,
from 140.0 to 216.8 us.
A turn is 2,048 ``sclk`` cycles, 15.36 us.
The window holds 2,560 records, one every slot period of four ``sclk``
cycles.
The bench and its timing are locked, and the patch moves no latency, so the
window is the same for both releases.
Whole-run figures stand beside the window's for reference.

The locked limits of both levels set this window in their power table, and
their goals on ``power_mw``.
Release 1.1 is measured in the same window by its released configurations
with the window added and nothing else (``make power-window-release-1-1``).
Its top counts each column with the column's own run in the window, as
release 1.3's top does.

Targets
-------

.. list-table:: Power, ``func``, ``typ_1p20V_25C``
   :header-rows: 1

   * - figure
     - release 1.1, whole run (r33)
     - release 1.1, window (r35)
     - release 1.3 goal, window
     - release 1.3, window
   * - top with four columns
     - 64.31 mW
     - 79.31 mW
     - at most 63.4 mW
     - 62.47 mW (met)
   * - top alone
     - 47.60 mW
     - 53.22 mW
     -
     - 41.66 mW
   * - one column
     - 4.18 mW
     - 6.52 mW
     - at most 5.21 mW
     - 5.202 mW (met)
   * - energy a record, top with four columns
     - 4.794 nJ (3,584 records)
     - 2.379 nJ (2,560 records)
     -
     - 1.874 nJ (2,560 records)

The goals are 80% of release 1.1's figures in the window.
Over the whole workload run release 1.3 takes 44.45 mW with four columns and 2.440 mW a column, 3.314 nJ a
record (run r46), against release 1.1's 64.31 mW and 4.18 mW.
The column meets its goal by 8 uW.
Its banks take 3.586 mW in both releases, since the locked bank checks require every accumulator read and write
that release 1.1 makes, so the goal asks 45% off the rest of the column.
Run r42's layout gave the column 5.355 mW, 0.145 mW over the goal.
The feed's one bins word changed in every cycle while a column loads it one cycle in four, so each column's 48
``y_bins_q`` flops (0.237 mW) and 50 input delay cells (0.096 mW) switched four times as often as it used them.
Run r45 holds one bins word for each column, loaded with that column's ``y_valid`` behind a gate of its own: the
flops take 0.155 mW and the delay cells 0.026 mW.
The top's own logic takes 0.839 mW more for the four words, 0.38 mW of it in repair buffers on their wires, so the
block takes 62.467 mW against run r42's 62.240 mW.

Release 1.1 in the window
-------------------------

``make power-load-rates`` reads the power checks of run r35 and prints these
tables.
Each column copy counts with its own run's 6.523 mW.
Synthesis cells count with the unit whose registers their fan-out reaches
first (Measurements, Power breakdown).

.. list-table:: Release 1.1 by kind, ``func``, ``typ_1p20V_25C``
   :header-rows: 1

   * - kind
     - top, window
     - column, window
     - top, whole run
     - column, whole run
   * - registers
     - 28.04 mW
     - 1.93 mW
     - 25.68 mW
     - 1.81 mW
   * - clock tree, controllers' gates and muxes
     - 9.96 mW
     - 0.66 mW
     - 9.96 mW
     - 0.66 mW
   * - logic, repair and port buffers
     - 11.67 mW
     - 0.35 mW
     - 9.37 mW
     - 0.17 mW
   * - SRAM banks
     - 3.55 mW (tap banks)
     - 3.59 mW (accumulator banks)
     - 2.60 mW
     - 1.54 mW
   * - total
     - 53.22 mW
     - 6.52 mW
     - 47.60 mW
     - 4.18 mW

The clock tree draws the same in the window as over the whole run, since
no register clock stops in either.
The registers, the logic and the banks draw more in the window, where every
slot carries data.

.. list-table:: Release 1.1 by unit, ``func``, ``typ_1p20V_25C``
   :header-rows: 1

   * - unit or flow cells
     - window (mW)
     - whole run (mW)
   * - ``u_acc_col0`` to ``u_acc_col3``, 4 copies of the column's own run
     - 26.091
     - 16.712
   * - ``u_fir`` (per-slot FIR)
     - 11.620
     - 10.990
   * - clock tree buffers and delays
     - 9.931
     - 9.931
   * - ``u_cclk_side`` (FIFO, AXI4-Stream, register port)
     - 9.219
     - 8.847
   * - ``u_moments`` (moment unit)
     - 8.201
     - 6.039
   * - repair buffers
     - 2.730
     - 2.089
   * - ``u_acc_feed`` (accumulator column feed)
     - 1.955
     - 1.460
   * - ``u_tap_odd`` and ``u_tap_even`` (tap banks)
     - 3.663
     - 2.654
   * - ``u_front`` (ADC front end)
     - 1.787
     - 1.766
   * - ``u_tap_ctrl`` (tap bank control)
     - 1.602
     - 1.580
   * - ``u_lms`` (sign-sign LMS)
     - 1.293
     - 1.186
   * - ``u_record`` (record builder)
     - 0.796
     - 0.730
   * - controllers, reset synchronizers, hold and port buffers, timing repair
     - 0.427
     - 0.327
   * - clock gates (``sg13g2_slgcp_1``)
     - 0.000
     - 0.000
   * - total (report)
     - 79.312
     - 64.307

In the window an idle register bit takes 5.88 uW on ``sclk`` and 4.37 uW on
``cclk`` at the top, and 6.38 uW in the column, almost all of it its clock
pin.
Release 1.1 has 3,856 ``sclk`` and 504 ``cclk`` registers at the top and
350 in each column.

Plan by unit
------------

A register gets a gate where it holds its data in most cycles of
acquisition.
The valid that already qualifies its data becomes its load enable.
A register that loads in every cycle of acquisition stays free, since a gate
would save nothing on it and cost its own power.
The Load enables page gives every register with its enable.

.. list-table:: Gated registers by unit, load rates in acquisition
   :header-rows: 1
   :widths: 14 38 14 34

   * - unit
     - gated registers and their enables
     - load rate
     - free, and why
   * - ``u_cclk_side``, ``sclk`` side
     - FIFO storage, 8 entries of 128 bits, each on ``write_en`` at its write pointer. The tap command, answer, control field, counter snapshot and drop count registers, each on its own request or event.
     - 1/32 a FIFO entry, 1/6 the snapshot, 0 the other crossings
     - Write pointers, synchronizers, handshake toggles and pending bits load in every cycle.
   * - ``u_cclk_side``, ``cclk`` side
     - none in this release
     -
     - Every ``cclk`` register. The ``cclk`` skew of 0.530 ns in ``shift`` at slow leaves 0.07 ns, less than a gate's delay, without a new ``cclk`` tree (262 bits, 0.98 mW left).
   * - ``u_record``
     - ``rec_data`` on ``mom_valid``
     - 1/4
     - ``rec_valid`` and the window event bits load in every cycle.
   * - ``u_moments``
     - peak holds on ``in_valid`` at group 3, final peak on ``delay_valid[4]`` at group 3, the two tag stages and ``out_tag`` on the start delay line, the outputs on ``width_done``
     - 1/4
     - The delay line, partial sums, scaled terms and running sums load in every cycle of acquisition.
   * - ``u_lms``
     - Update taps, slot and saturation on ``slot_end``. Slot taps on ``sum_valid`` at phase 0.
     - 1/4
     - ``running`` loads on ``sum_valid``, high in every cycle of acquisition. ``update_valid`` is a valid bit.
   * - ``u_tap_ctrl``
     - Read data flops of each bank on that bank's read one edge before. The nine in-flight slot stages on ``tap_read`` and ``flight_valid``. ``host_rdata`` on a host read.
     - 1/8 the read data, 1/4 the slot stages, 0 ``host_rdata``
     - ``flight_valid`` and the host handshake bits are valid bits.
   * - ``u_fir``, ``u_front``, ``u_acc_feed``
     - none
     -
     - The ADC capture and retime flops, the FIR's sample window, carry-save and sum stages, and the feed's bins and sums load in every cycle. The FIR's slot taps, the feed's two tags (1/4) and the window sequence's turn registers (1/2,048) stay free in this release (170 bits, 0.74 mW).
   * - ``bpr_acc_col_lp``
     - ``y_bins_q`` on ``y_valid``. ``even_word`` and ``odd_word`` on their bank's read. Write data and address on ``add_valid``. The add and read stage addresses on their valids. ``sum_bins`` on ``add_valid`` and ``add_last``.
     - 1/4, the read words 1/8
     - The boundary input flops, whose enable would be an input pin. The valid bits ``rd_en_q``, ``y_valid_q``, ``read_made_1``, ``add_valid``, ``write_valid``, ``sum_valid`` and the first and last flags.

No unit gates its ADC capture and retime flops, synchronizers, reset
synchronizers, clock controllers' flops or the FIR's sample window.
The SRAM clock pins stay free too, since ``A_MEN`` already gates each
access.

In the column synthesis infers the gates (``set_clock_gating`` with
``sg13g2_slgcp_1``, at most 6 bits a gate, free registers excepted).
In the top synthesis infers none behind the clock controllers' gate and
multiplexer, so the patch instantiates the gates of each enable group
through a clock gate wrapper.

Load rates and expected saving
------------------------------

A register's change rate is the toggle rate of its Q pin over its clock's
frequency, the fraction of cycles in which it changes.
It is a lower bound on its load rate.
``make power-load-rates`` gives the change rate of every register group in
the window from sign-off's activity, and prices the gating plan against
it.
It fails where a group changes in more cycles than its planned load rate.
No group does.

A gated bit saves its clock pin power in the cycles in which it does not
load.
Each gate takes about 2.9 uW at typical while closed, and drives at most six
clock pins.
Expected saving of a group = bits x idle bit power x (1 - load rate) - gates
x 2.9 uW.
The clock tree behind the gates is not in the figure.
Its leaf buffers switch only when their gate opens, and the plan puts their
share at about 2 mW.

.. list-table:: Expected saving by unit, window, ``func``, ``typ_1p20V_25C``
   :header-rows: 1

   * - unit
     - gated bits
     - gates
     - load rate
     - highest change rate
     - expected saving
     - release 1.3, measured
   * - ``u_cclk_side``, FIFO storage
     - 1,024
     - 176
     - 0.0313
     - 0.0313
     - 5.32 mW
     - 6.08 mW with the row below: ``u_cclk_side`` 9.219 -> 3.140 mW
   * - ``u_cclk_side``, ``sclk`` side of the crossings, drop count
     - 208
     - 36
     - 0 to 0.167
     - 0.0005
     - 1.09 mW
     - in the row above
   * - ``bpr_acc_col_lp``, 4 copies
     - 4 x 331
     - 4 x 58
     - 0.125 to 0.25
     - 0.25
     - 6.07 mW
     - 4.67 mW: 26.091 -> 21.420 mW
   * - ``u_tap_ctrl``
     - 265
     - 49
     - 0 to 0.25
     - 0.25
     - 1.21 mW
     - 1.07 mW: 1.602 -> 0.536 mW
   * - ``u_moments``
     - 227
     - 40
     - 0.25
     - 0.25
     - 0.89 mW
     - 0.81 mW: 8.201 -> 7.388 mW
   * - ``u_lms``
     - 134
     - 23
     - 0.25
     - 0.25
     - 0.52 mW
     - 0.46 mW: 1.293 -> 0.829 mW
   * - ``u_record``
     - 128
     - 22
     - 0.25
     - 0.25
     - 0.50 mW
     - 0.43 mW: 0.796 -> 0.369 mW
   * - total
     - 3,310
     - 578
     -
     -
     - 15.60 mW, 19.7% of 79.31 mW
     - 13.52 mW in these units; 17.07 mW, 21.5%, over the block

The registers alone give 15.60 mW against the 15.9 mW that the goal asks.
The measured column gives each unit in the window of run r42 against run r35, by ``make power-breakdown``
on each build's sign-off power checks; each column copy counts with its own run.
The block saves 17.07 mW: 13.52 mW in these units, 3.09 mW in the clock tree (9.931 -> 6.842 mW) and 0.46 mW
elsewhere (repair buffers, FIR and front end, feed).
Each unit saves less than its expected figure, for one reason throughout: a gate takes 5.1 uW at typical on
average (0.311 mW for a column's 61 gates, run r42), not the plan's 2.9 uW closed, since its clock pin switches in
every cycle and its output in every cycle that it opens.
The columns save 1.4 mW less than expected for that reason (0.31 mW a column in gates) and for the hold and input
delay cells on their ports and scan paths (0.19 mW a column, run r40's power check of the same column layout);
the 50 delay cells on the bin inputs take 0.096 mW of that, since the bin bus that the four columns shared changed
in every cycle.
Run r45's held bins words take that to 0.026 mW and the ``y_bins_q`` flops from 0.237 to 0.155 mW a column, and add
0.839 mW at the top (Targets above).
The tree behind the gates makes up the rest.
The ungated ``sclk`` groups hold 0.74 mW more, and the ``cclk`` registers
0.98 mW.
The estimate takes six clock pins a gate throughout.
A gate that drives a clock buffer instead serves more pins and adds the
buffer's power.

Gates and the clock tree
------------------------

.. list-table:: Budgets of the gated trees
   :header-rows: 1

   * - item
     - budget
     - release 1.1
   * - clock pins a gate drives
     - at most 6, or one clock buffer of its group
     - no register clock gate
   * - clock pin slew, ``typ_1p20V_25C``
     - at most 150 ps (sign-off ``clocks``)
     - met, sign-off ``clocks`` (r33)
   * - delay a gate adds, slow
     - 0.3 to 0.4 ns alone, 0.5 to 0.65 ns with its buffer
     -
   * - ``sclk`` insertion delay, slow
     - at most 3.0 ns
     - 2.180 ns
   * - ``cclk`` insertion delay, slow
     - at most 2.7 ns
     - 2.098 ns
   * - ``sclk`` skew, every mode
     - at most 0.6 ns
     - 0.244 ns
   * - ``cclk`` skew, every mode
     - at most 0.6 ns
     - 0.530 ns in ``shift``
   * - enable at its gate, slow
     - about 6.7 ns of the 7.5 ns period
     - no gate enable

``sg13g2_slgcp_1`` comes in one size.
Its output slew at typical is 0.105 ns at 23.4 fF and 0.167 ns at 39.0 fF,
so it reaches 150 ps at about 35 fF.
Eight scan flop clock pins with their wire take 36 to 38 fF, so a gate
drives at most six clock pins, or one clock buffer for its group.

Each gate is a sink of the balanced tree.
The tree taps a gated branch earlier by the gate's own delay, so the gated
registers' clock arrives with the free registers' clock.
At slow a gate alone adds 0.3 to 0.4 ns, and a gate with its buffer 0.5 to
0.65 ns.
``sclk`` has 0.82 ns of insertion delay in hand at slow and 0.356 ns of
skew.
``cclk`` has 0.070 ns of skew in hand in ``shift``, less than any gate's
delay, so no ``cclk`` register is gated in this release.
A gated ``cclk`` needs a new ``cclk`` tree and would save about 1 mW more.

The gate's latch closes on the rising edge of its clock, which reaches the
gate earlier than its registers by the gate's delay.
An enable therefore reaches its gate about 0.5 ns earlier in the period
than a register's data, about 6.7 ns of the 7.5 ns period at slow.
Sign-off times every gate's enable in ``func`` and ``capture`` at slow and
fast.

Test
----

Every gate's test enable ``SCE`` is ``scan_en``.
In ``shift`` every gate is open and every flop shifts.
In ``capture`` each gate follows its functional enable, so the captured
state is the functional one.
The controller simulation watches a free sink, whose clock no gate holds.
The register port's handshake flops (registered request, state and
``reg_ack``) stay off the chains.
In ``shift`` they take their functional inputs on every ``tclk`` edge, and
``reg_req`` is low there, so the port is idle when a capture starts.
On a chain they take what the chain order shifts into them: the first
routed top's chain left the state at 11, where the port waits for the
request to fall, and the locked bench's read of ``ID`` in a ``cclk``
capture was not acknowledged (runs r39 and r40).

Implementation
--------------

Both levels are laid out anew at 7.5 ns.
The outline, ports, pins and pin order are release 1.1's, as sign-off
``frozen`` checks against release 1.1's routed DEF.
The release's synthesis script is its own, since release 1.1's script bars
both gate cells and keeps every register.
The first synthesis of each level is counted before the floorplan.
Utilization falls, since gates replace enable multiplexers.
The FIFO alone trades the enable logic of its 1,024 bits, about 18.1 um2 a
bit, for 176 gates of 30.8 um2.
That is about 13,100 um2, 0.46 points of the 2.877 mm2 core.
Release 1.1 starts at 52.9%.
A start below 52.5% stands as a listed miss with its cause, and nothing
pads the design.
Release 1.3's top starts at 53.19% (run r42) and at 53.62% with the held bins words (run r45).
