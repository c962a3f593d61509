Select timing of the clock controllers
======================================

Sign-off's three modes hold every clock multiplexer's select constant.
``func`` and ``capture`` set ``sel_q`` to 0 and ``shift`` sets it to 1 by case analysis.
No timing check of sign-off or of the flow therefore times a select edge.
The select moves only at the switches between ``shift`` and ``capture``.
``make select-timing`` times it there, in the layout tool's timer, at the slow and the fast corner.
It also reports each clock gate's enable against its clock.
``scripts/select_timing.tcl`` is one timer session a context and corner.

Inputs
------

The top's routed netlist and sign-off's parasitics of it are read, each corner's own file.
The columns are read by their Liberty views of the same corner.
Every loaded net must carry parasitics, so parasitics of another layout fail the session.
A missing file, a crash and a missing verdict line fail the target.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``TOP_SIGNOFF``
     - ``build/signoff/bpr_top``, the top's whole sign-off run
   * - ``SELECT_NETLIST``
     - ``$(TOP_SIGNOFF)/layout/final.v``, the routed netlist as sign-off wrote it
   * - ``SELECT_PARASITICS``
     - ``$(TOP_SIGNOFF)/parasitics``: ``slow_1p08V_125C.spef`` (max RC) and ``fast_1p32V_m40C.spef`` (min RC)
   * - ``SELECT_CORNERS``
     - ``slow fast``
   * - ``COLUMN_VIEWS_DIR``
     - ``build/bpr_acc_col``

An ECO'd top with its own sign-off folder is checked with ``make select-timing TOP_SIGNOFF=build/signoff/bpr_top-eco``.
Release 1.3's top is checked by ``make lp-checks``, which sets the top's and the column's folders.

Cells found
-----------

The muxes and gates are found from the clock ports, not from a list of instances.
A walk from each of ``sclk``, ``cclk`` and ``tclk`` follows the netlist through buffers, inverters, gates and muxes to the clock pins of registers and macros.
A clock mux is a cell at which ``tclk`` and a functional clock arrive on two different inputs.
Its third input is its select.
A clock gate is a cell that the library marks as a clock gate on a functional clock's way.
A gate ahead of the muxes, where ``tclk`` does not reach it, is a controller's gate.
Its other input is its enable.
A gate that ``tclk`` reaches too sits behind a mux.
Release 1.3 puts its register clock gates there, ``sg13g2_slgcp_1`` with the enable at ``GATE`` and ``scan_en`` at ``SCE``.

The session fails unless each functional clock passes one mux and, ahead of it, one gate that feeds the mux's functional input.
A second gate ahead of a mux fails for its own reason, since its registers never see ``tclk`` and do not shift.
The session fails unless every clock gate of the design, found by the library alone, is on a functional clock's way, ahead of a mux or behind one.
It fails unless each controller's gate feeds the functional input of its own clock's mux and has one enable.
The gates behind the muxes are counted apart, and each session prints their number for each functional clock.
Their enables are timed by sign-off's gating checks, not here.
In run r22 the walk finds ``u_occ_sclk.u_mux.u_cell`` and ``u_occ_cclk.u_mux.u_cell`` (``sclk`` or ``cclk`` at ``A0``, ``tclk`` at ``A1``, select ``S``) and the gates ``u_occ_sclk.u_gate.u_cell`` and ``u_occ_cclk.u_gate.u_cell``.

Contexts
--------

.. list-table::
   :header-rows: 1

   * - context
     - constraints
     - mux select
     - gate enable
     - timed
   * - ``func``
     - ``func``
     - held at 0, passes ``A0``
     - held at 1, the gate open
     - nothing moves; a select or enable that the mode does not hold fails
   * - ``shift``
     - ``shift``
     - held at 1, passes ``A1``
     - the pulse flop
     - each gate's enable at its clock's rising edge
   * - ``capture``
     - ``capture``
     - held at 0, passes ``A0``
     - the pulse flop
     - each gate's enable at its clock's rising edge
   * - switch
     - ``shift``, the case analysis on the select registers removed
     - moves at a falling edge of ``tclk``
     - the pulse flop
     - each select edge against both inputs; the select registers' ``scan_en`` input

The switch takes ``shift``'s constraints, since ``tclk`` runs in both ``shift`` and ``capture`` and ``test_mode`` is 1 in both.
The case analysis on ``scan_en`` is removed there too.
``scan_en`` gets the test protocol's window, 0 ns to 16 ns after ``tclk`` rises, as an input delay on ``tclk``.
``test_mode`` changes only while ``sel_q`` is 0 (specification, Clocks, modes and resets, Test protocol), so it moves no select.

Edges and margins
-----------------

``sel_q`` launches on a falling edge of ``tclk``.
A rising select switches into ``shift`` and a falling select out of it.
Each select edge is timed against each input of its mux.

- ``tclk`` input, hold: the select moves after ``tclk`` has fallen at the input.
  A data check from the falling edge at ``A1`` to ``S``, against the launching edge itself.
  This is the race of run r16, where a delay cell made ``tclk`` fall at ``A1`` after the select and cut the last shift pulse.
- ``tclk`` input, setup: the select has settled before ``tclk`` rises again at the input.
  A data check from the rising edge at ``A1`` to ``S``, against the next rise.
- Functional input, out of ``shift``: the select has settled before the first capture pulse rises at ``A0``.
  That pulse follows the first stage of the pulse logic by as many functional periods as there are register stages from ``sel_q`` to the gate's enable.
  The session counts the stages in the netlist (3: two synchronizer flops and the pulse flop).
- Functional input, into ``shift``: the last capture pulse has fallen at ``A0`` before the select rises.
  ``sel_q`` stays 0 for four ``tclk`` cycles, 160 ns (the test protocol).
  The first stage takes its fall within two functional periods, and the second of the two pulses falls half a period after it rises.

The required margin follows from the waveforms at the two pins.
The two transitions must not overlap, so the select's 50% point must clear the clock's by half the sum of their transition times.
The session reads both transition times at each corner.
The window that the ``tclk`` checks time the select into is the low phase of ``tclk``, 20 ns of its 40 ns period.
The data checks also carry the constraints' ``tclk`` uncertainty, 1.0 ns at setup and 0.05 ns at hold, and the common-path credit.
A data check whose timer pairs the launch with another edge than the one meant, by more than a quarter period, fails.
So does one whose path starts anywhere but the select register.

Each gate's enable is timed by the gate's own setup and hold at its clock's rising edge, from the pulse flop, over one period of that clock: 7.5 ns on ``sclk``, 10.0 ns on ``cclk``.
The clocks' uncertainty of the constraints applies, and the required margin is 0.
Sign-off's slack check times the same paths among all others; this report gives each gate's figure beside its mux.
The select registers' ``scan_en`` input is timed by the flop's own setup and hold at the falling edge of ``tclk``.

Not timed:

- ``test_mode`` at the gate enables, which is asynchronous to the functional clocks; the test protocol moves it away from their edges.
- The mux cell's own arcs from ``A1`` and from ``S`` to its output, which the data checks do not compare.
- The first stage's setup in the functional-input figures, which only adds margin out of ``shift``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - does
     - pass line
   * - ``select-timing``
     - 8 sessions: ``func``, ``shift``, ``capture`` and the switch at slow and fast
     - ``PASS select timing CONTEXT CORNER``, one a session
   * - ``select-timing-bad``
     - plants two faults in copies of the netlist and its parasitics (``scripts/select_fault.py``) and expects both to fail
     - ``select-timing-bad: ... as expected``
   * - ``select-timing-gate-ahead-bad``
     - plants the third fault, a gate of the release's cell moved ahead of the ``sclk`` mux, and expects the ``func`` session at slow to fail on that gate
     - ``select-timing-gate-ahead-bad: failed as expected``

The first fault is that of run r16: an ``sg13g2_dlygate4sd3_1`` between the ``tclk`` net and ``A1`` of ``u_occ_cclk.u_mux.u_cell``.
Its input takes the pin's place in the parasitics, and a stub of 5 ohm and 0.001 capacitance units of the file (1.12 fF at slow, 0.88 fF at fast) joins its output to the pin.
The switch must fail at both corners at the ``cclk`` mux, and the held modes still pass.
The second fault feeds ``A0`` of the ``cclk`` mux from the clock before its gate, which leaves the gate out of the mux's way.
The ``func`` session at slow must fail and name the gate.
The third fault needs a gate behind the muxes, so it runs on release 1.3's top (``make lp-checks``).
It moves the clock pin of the netlist's first ``sg13g2_slgcp_1`` onto the net of ``A0`` of the ``sclk`` mux.
The ``func`` session at slow must fail on that gate, as a second gate ahead of the mux, and not on the controller's gate.

Run r22 on the release layout
-----------------------------

Run r22 ran ``make select-timing`` and ``make select-timing-bad`` at commit b2958c4 on the release build (layout of commit b4dd331, run r19), with ``TOP_SIGNOFF=build/so_select``.
That folder holds ``signoff run signoff/bpr_top.toml --only parasitics,slack`` on the same layout, whose slack check passes (setup +0.776 ns, hold +0.111 ns, as r19).
``make select-timing`` took 7.3 s of wall time and ``make select-timing-bad`` 11.7 s.
Every session passes.
Margins are in ns; required is the half-sum of transition times.

.. list-table::
   :header-rows: 1

   * - mux
     - select edge
     - against
     - slow margin / required
     - fast margin / required
   * - ``u_occ_sclk``
     - rise, into ``shift``
     - ``A1`` falls (hold)
     - 0.477 / 0.056
     - 0.162 / 0.024
   * - ``u_occ_sclk``
     - fall, out of ``shift``
     - ``A1`` falls (hold)
     - 0.448 / 0.056
     - 0.151 / 0.024
   * - ``u_occ_sclk``
     - rise, into ``shift``
     - ``A1`` rises (setup)
     - 18.442 / 0.062
     - 18.774 / 0.026
   * - ``u_occ_sclk``
     - fall, out of ``shift``
     - ``A1`` rises (setup)
     - 18.474 / 0.062
     - 18.787 / 0.026
   * - ``u_occ_sclk``
     - fall, out of ``shift``
     - ``A0`` rises, first pulse
     - 20.623 / 0.052
     - 21.723 / 0.023
   * - ``u_occ_sclk``
     - rise, into ``shift``
     - ``A0`` falls, last pulse
     - 112.969 / 0.047
     - 111.963 / 0.021
   * - ``u_occ_cclk``
     - rise, into ``shift``
     - ``A1`` falls (hold)
     - 0.498 / 0.056
     - 0.169 / 0.024
   * - ``u_occ_cclk``
     - fall, out of ``shift``
     - ``A1`` falls (hold)
     - 0.467 / 0.056
     - 0.156 / 0.024
   * - ``u_occ_cclk``
     - rise, into ``shift``
     - ``A1`` rises (setup)
     - 18.418 / 0.062
     - 18.768 / 0.026
   * - ``u_occ_cclk``
     - fall, out of ``shift``
     - ``A1`` rises (setup)
     - 18.453 / 0.062
     - 18.781 / 0.026
   * - ``u_occ_cclk``
     - fall, out of ``shift``
     - ``A0`` rises, first pulse
     - 28.499 / 0.050
     - 29.372 / 0.022
   * - ``u_occ_cclk``
     - rise, into ``shift``
     - ``A0`` falls, last pulse
     - 96.278 / 0.046
     - 95.526 / 0.020

The thinnest select margin is the falling select against the fall of ``tclk`` at ``A1`` at fast: 0.151 ns at the ``sclk`` mux and 0.156 ns at the ``cclk`` mux.

.. list-table::
   :header-rows: 1

   * - gate or register
     - check, in ``shift`` and in ``capture``
     - slow margin
     - fast margin
   * - ``u_occ_sclk.u_gate.u_cell``
     - enable setup at ``sclk`` rise
     - 4.836
     - 6.269
   * - ``u_occ_sclk.u_gate.u_cell``
     - enable hold at ``sclk`` rise
     - 2.081
     - 0.830
   * - ``u_occ_cclk.u_gate.u_cell``
     - enable setup at ``cclk`` rise
     - 7.711
     - 8.872
   * - ``u_occ_cclk.u_gate.u_cell``
     - enable hold at ``cclk`` rise
     - 1.685
     - 0.670
   * - ``sel_q`` of either controller
     - ``scan_en`` setup at ``tclk`` fall (switch)
     - 2.404
     - 2.782
   * - ``sel_q`` of either controller
     - ``scan_en`` hold at ``tclk`` fall (switch)
     - 20.254
     - 20.056

``make select-timing-bad`` fails as it must.
The delayed ``tclk`` input gives these lines at slow and fast::

  u_occ_cclk.u_mux.u_cell    select rise (into shift) after A1 falls         -0.136       0.061  FAIL  hold, launched at 20.528 ns
  u_occ_cclk.u_mux.u_cell    select fall (out of shift) after A1 falls       -0.167       0.061  FAIL  hold, launched at 20.523 ns
  FAIL select timing switch slow: 2 checks failed at u_occ_cclk.u_mux.u_cell
  u_occ_cclk.u_mux.u_cell    select rise (into shift) after A1 falls         -0.096       0.027  FAIL  hold, launched at 20.212 ns
  u_occ_cclk.u_mux.u_cell    select fall (out of shift) after A1 falls       -0.108       0.027  FAIL  hold, launched at 20.211 ns
  FAIL select timing switch fast: 2 checks failed at u_occ_cclk.u_mux.u_cell

The bypassed gate gives::

  FAIL select timing func slow: clock gate u_occ_cclk.u_gate.u_cell feeds 0 clock muxes of cclk at their functional input, expected one

The sign-off folder that this build holds at ``build/signoff/bpr_top`` is of an earlier layout, with setup slack +0.110 ns as in run r14.
Its netlist still has the delay cell ``cclk_shift_delay73331`` on ``A1`` of the ``cclk`` mux.
``make select-timing`` with the defaults fails on it at the ``cclk`` mux, with the falling select 0.178 ns before ``tclk`` falls at ``A1`` at slow and 0.111 ns at fast, the cut pulse of run r16.

Release 1.3's top
-----------------

On the layout of commit 06f8b15 (top netlist MD5 ``97584941``), with sign-off's parasitics, every session passes.
Each session finds the two controllers' muxes and gates and counts 39 gates behind the muxes, all on ``sclk``.
The thinnest select margin is the falling select of ``u_occ_sclk`` after ``tclk`` falls at ``A1``: 0.152 ns at fast against 0.026 ns, 0.451 ns at slow against 0.059 ns.
``select-timing-bad`` fails as it must, and the third fault, ``u_acc_feed.u_mom_tag_gate.u_cell`` moved ahead of the ``sclk`` mux, fails the ``func`` session at slow on that gate.
