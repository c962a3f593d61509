Clocks, modes and resets
========================

Narwhal-BPR has two functional clock domains and one test clock.
``sclk`` (7.5 ns) enters at the south-west corner and clocks the ADC capture,
the tap loop, the accumulators, the moment unit and the FIFO's write side.
``cclk`` (10.0 ns) enters on the north edge and clocks the FIFO's read side,
the stream port and the register port.
The two are asynchronous.
``tclk`` (40.0 ns) shifts the scan chains of both domains.
Each domain's clock passes through its own clock controller, ``u_occ_sclk``
beside the ``sclk`` pin and ``u_occ_cclk`` beside the ``cclk`` pin, and each
domain has its own reset synchronizer on the controller's output.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - domain clocks
     - domain resets
   * - ``func``
     - 0
     - 0
     - every ``sclk`` and ``cclk`` edge
     - ``rst_n``, released through the synchronizers
   * - ``shift``
     - 1
     - 1
     - ``tclk`` in both domains
     - held released
   * - ``capture``
     - 1
     - 0
     - two functional pulses in the domain that ``test_dom`` names, none in the other
     - held released

``test_dom`` = 0 names ``sclk`` and ``test_dom`` = 1 names ``cclk``.
The domain names and the clock names stay ``sclk``, ``cclk`` and ``tclk`` in
every mode.

Clock controller
----------------

``bpr_occ`` is one controller.
The two instances differ only in ``domain_select``, which is tied 0 at
``u_occ_sclk`` and 1 at ``u_occ_cclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``functional_clk``
     - in
     - the domain's clock pin, free-running
   * - ``tclk``
     - in
     - scan shift clock
   * - ``test_mode``
     - in
     - 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1 in ``shift``
   * - ``test_dom``
     - in
     - domain of the next capture
   * - ``domain_select``
     - in
     - this controller's domain, tied at the instance
   * - ``rst_n``
     - in
     - the raw reset port, asynchronous
   * - ``clk_out``
     - out
     - the domain's clock tree

The functional clock passes an integrated clock gate (``sg13g2_lgcp_1``)
and then a clock multiplexer (``sg13g2_mux2_2``) whose other input is
``tclk``.
The gate enable is ``!test_mode | pulse``, so the gate is always open in
``func``.
The multiplexer selects ``tclk`` when ``test_mode & sel_q`` is 1.

``sel_q`` samples ``scan_en`` and ``dom_q`` samples ``test_dom``, both on the
falling edge of ``tclk``.
``sel_q`` therefore changes only while ``tclk`` is low.
In ``shift`` and ``capture`` the gate is closed whenever ``sel_q`` changes,
so both inputs of the multiplexer are low at the switch and no short pulse
reaches the tree.

The pulse logic runs on the free-running functional clock.
``sel_q`` and ``dom_q`` each pass a two-flop ``bpr_sync2``.
The first functional edge that sees the synchronized ``sel_q`` fall, while
the synchronized ``dom_q`` equals ``domain_select``, sets the pulse flop.
The pulse flop stays set for two functional cycles and drives the gate
enable.
The gate's latch passes the enable only while the functional clock is low,
so exactly two whole functional pulses leave the gate.
They are the fourth and fifth functional rising edges after ``sel_q`` falls.
``test_dom`` reaches the gate enable only through ``dom_q``, its
synchronizer and the pulse flop.

No controller flop is scanned.
The ``tclk`` flops and the two synchronizers are cleared by the raw ``rst_n``.
The pulse flops are cleared by ``rst_n`` through a synchronizer of their own
on the functional clock, because they are no synchronizer stage.
The pulse and synchronizer flops are clocked by the functional clock before
the gate.
Their clock branch is delayed into the arrival window of the domain's tree,
and they count as sinks of that tree for skew.

Spread of ``tclk``
------------------

The sign-off timer gives one figure of clock skew for the whole level, the
widest spread of arrival over the sinks of any one clock in any mode and
corner.
At ``bpr_top`` that figure is the spread of ``tclk`` in ``shift`` at slow:
1.812 ns in run r19, from ``u_occ_sclk.sel_q`` (0.234 ns) to
``u_cclk_side.u_tapcmd_cdc.host_wdata[3]`` (2.046 ns), and 1.797 ns in run
r14 on an earlier layout.

``tclk`` reaches two groups of sinks in ``shift``.
The ``sel_q`` and ``dom_q`` flops of both controllers take the ``tclk``
port on its falling edge, before the multiplexers, and arrive between
0.23 ns and 1.40 ns at slow.
Every scan flop, SRAM and column of both domains takes ``tclk`` through
its controller's multiplexer and the domain's tree, and the top's scan
flops arrive between 1.42 ns and 2.05 ns at slow, the ``cclk`` tree first.
The select flops belong to neither ``sclk`` nor ``cclk``.
They drive only the multiplexer selects and the controllers' two-flop
synchronizers, so no timed path joins them to the scan flops and their
early arrival costs no slack.
The ``test_dom`` input reaches ``dom_q`` within the port skew that
sign-off allows on ``tclk``.

No pair of the figure lies within ``sclk`` or within ``cclk``.
In run r19 the widest spread that sign-off reports within ``sclk`` is
0.227 ns and within ``cclk`` 0.096 ns over all modes and corners.
The project's clock report gives 0.246 ns and 0.519 ns.
The two measurements differ by the sinks they count: sign-off counts the
top's own registers (4,353 clock pins), and the clock report adds the two
tap banks and, through the columns' own netlists and parasitics, every flop
and SRAM of the four columns, and in ``shift`` it counts the controllers'
own flops on the free-running clock together with the tree's sinks on
``tclk``.
The specification's skew limit of 0.6 ns applies to each of ``sclk`` and
``cclk`` and is judged by the clock report.

Test protocol
-------------

The tester holds the sequence below.
``tclk`` runs in ``shift`` and ``capture`` alike, because ``sel_q`` and
``dom_q`` need its falling edges.

- ``test_mode`` changes only while ``scan_en`` and ``sel_q`` are 0.
- ``scan_en`` changes while ``tclk`` is high, within its 16 ns input delay,
  and ``tclk`` gives one whole cycle after each change before the next
  shift edge.
- ``test_dom`` changes only while ``scan_en`` is 1, and at least one
  ``tclk`` cycle before ``scan_en`` falls.
- ``scan_en`` stays 0 for at least four ``tclk`` cycles (160 ns) in each
  capture.
- ``rst_n`` stays 1 in ``shift`` and ``capture``.

After ``scan_en`` falls, ``sel_q`` falls at the next falling edge of
``tclk``, within 40 ns.
The two pulses end by the fifth functional edge after that, within 37.5 ns
on ``sclk`` and 50 ns on ``cclk``.
Four ``tclk`` cycles of ``scan_en`` at 0 keep ``sel_q`` at 0 for 160 ns, so
both pulses end while ``scan_en`` is still 0 and before ``sel_q`` rises
again.
With one cycle, ``sel_q`` could rise before the second ``cclk`` pulse.

Resets
------

``rst_n`` is asserted low and acts asynchronously.
Each domain has a ``bpr_reset_sync`` clocked by its own tree clock
(``clk_out`` of its controller).
The synchronizer's two flops clear at once when ``rst_n`` falls and release
on the second rising edge of the tree clock after ``rst_n`` rises.
A multiplexer after the synchronizer holds the domain reset released while
``test_mode`` is 1, so capture does not depend on ``rst_n``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - the domain's tree clock
   * - ``rst_n``
     - in
     - the raw reset port
   * - ``test_mode``
     - in
     - 1 holds the output released
   * - ``rst_sync_n``
     - out
     - the domain reset, active low

Every flop of a domain takes the domain reset at its asynchronous clear.
In ``func`` the gate stays open through a reset, so the tree clock runs and
the synchronizers can release.
A domain whose clock is stopped stays in reset until its clock runs.

``rst_n`` must stay low for at least 40 ns, four ``cclk`` cycles, as the
Interface page gives under Resets.
The controllers, the synchronizers and the front clear on the falling edge
of ``rst_n`` alone and need no clock edge while it is low.

Verification
------------

The controller's unit testbench (``occ_tb``) runs both controllers and both
reset synchronizers with free-running ``sclk`` (7.5 ns), ``cclk`` (10 ns)
and ``tclk`` (40 ns).
Each of its eight rounds moves the phases of ``sclk`` and ``cclk`` against
``tclk`` and the moment of each ``scan_en`` change inside the high phase of
``tclk``.
It checks that ``func`` passes every functional edge, also in reset, that
``shift`` passes every ``tclk`` edge and no functional one, and that each
capture gives exactly two functional pulses in the selected tree and none
in the other.
It measures every high and low time at both tree outputs and fails on any
shorter than half the functional period.
The same testbench runs on the controller's synthesized netlist with the
kit's cell models.

The controller simulation on the routed top runs every phasing at the slow
and at the fast corner, each with its own SDF file (Netlist tests, Clock
controllers).
The select timing of the controllers times each multiplexer's select
against the ``tclk`` edges at its input and against the gated functional
clock, and each gate's enable against its clock, at slow and fast (Select
timing of the clock controllers).
Its narrowest margin in run r22 is 0.151 ns at fast, the falling select of
``u_occ_sclk`` after ``tclk`` falls at the multiplexer.

Clock gates in release 1.3
--------------------------

Release 1.3 gates register clocks of the 133 MHz grade with ``sg13g2_slgcp_1``.
Its pins are ``CLK``, ``GATE`` (the functional enable), ``SCE`` (the test enable) and ``GCLK``.
Synthesis infers the gates in the column, at most 6 registers behind each.
The top's RTL instantiates one gate per enable group through a wrapper, and the layout builds one clock buffer and a tree behind a gate with more than 6 registers.
``SCE`` takes ``scan_en`` at every gate, so every gate is open in ``shift``.
Every gate sits behind its controller's multiplexer, so ``tclk`` reaches it in ``shift``.
``cclk`` registers stay free.

The project's clock report walks each domain from its port through every gate, from ``CLK`` to ``GCLK``, and keeps for each sink the gates that it lies behind.
A leaf gate has no gate behind it, so the controllers' gates count no sink as gated.
Insertion delay, skew and slew are taken over all sinks, gated ones included, in every mode at slow and fast.
Each session writes every gate's figures beside its report: the sinks behind it, the loads on its output, its own delay from ``CLK`` to ``GCLK`` and its output slew.
The report gives the gate of widest output slew, of longest delay and of most loads.
``make clock-report-typ`` runs the same sessions at the typical corner and holds the widest sink slew and every gate's output slew to sign-off's clock slew limit of 150 ps there (design review R23).

The report fails before any timing is read on a gate that the walk enters at another pin than ``CLK``, since the sinks behind such a gate escape the walk and the count of clock pins alike.
It also fails on a gate that no domain's walk passes, and on one with no sink behind it.
``make clock-report-gate-bad`` runs a case of two gates (``tests/cases/clock_gates``), which must pass, and the same case with ``CLK`` and ``GATE`` of one gate swapped, which must fail on that gate.
``make lp-checks`` runs the clock report on release 1.3's top with its four columns.

On the layout of commit 06f8b15 (top netlist MD5 ``97584941``, column ``fe819008``, sign-off's parasitics of both), the walk passes 284 gates on ``sclk``: the controller's, 39 at the top and 61 in each column.
3,547 of the 5,266 ``sclk`` sinks lie behind 283 leaf gates, 4 to 128 sinks each, and every ``cclk`` sink is free.
The count of clock pins equals the walk in every session, and every session passes.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``sclk`` insertion / skew (ns)
     - ``cclk`` insertion / skew (ns)
     - widest sink slew ``sclk`` (ns)
   * - ``func``, ``capture``
     - slow
     - 2.442 / 0.256
     - 2.024 / 0.326
     - 0.234
   * - ``func``, ``capture``
     - typical
     - 1.558 / 0.165
     - 1.330 / 0.250
     - 0.148
   * - ``func``, ``capture``
     - fast
     - 1.072 / 0.136
     - 0.935 / 0.196
     - 0.094
   * - ``shift``
     - slow
     - 2.397 / 0.256
     - 1.700 / 0.211
     - 0.234
   * - ``shift``
     - typical
     - 1.525 / 0.165
     - 1.083 / 0.117
     - 0.148
   * - ``shift``
     - fast
     - 1.054 / 0.136
     - 0.741 / 0.074
     - 0.094

The widest gate output slew at typical is 0.147 ns, at ``u_acc_col3/clockgate$_53`` (6 sinks on its output, 0.202 ns from ``CLK`` to ``GCLK``), 3 ps under the limit.
The widest sink slew at typical, 0.148 ns, is at one of its flops.
The top's gates each drive one clock buffer, with at most 0.035 ns of output slew at typical and 0.174 ns of delay at slow.
The layout of commit 2443d83 had a 40th gate at the top, ``u_tap_ctrl.g_flight[10].u_gate.u_cell``, whose ``GCLK`` drove nothing, and every session failed on it.
