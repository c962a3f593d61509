Design review
=============

The plan was reviewed before any RTL by reading it against the requirements
and working concrete cases through it.
Each row gives the failing case that was found, its severity, the fix now in
the specification, and the test or run that shows the fix.
The state column gives the test or run that closed each row; the figures
are in the README with the runs that made them.
Rows R1 to R10 come from the review of the architecture.
Rows C1 to C5 come from a second review of the plan.
Rows V1 to V6 come from the review of release 1.0.
Rows R11 to R15 come from the review of the architecture's release 1.1
section, and rows D1 to D8 from a review of the interface change for the
drop count clear, made from the specification and the change alone.
Rows R16 to R19 come from the review of the architecture's section on the
speed grade S150, and row G1 from the grade's first sign-off runs.
Rows R20 and R21 come from the review of the grade's first whole sign-off
(run r29).
Rows R22 to R27 come from the review of release 1.3's plan, the clock gating
of the 133 MHz grade.
Rows R28 to R31 come from the review of release 1.4's plan, spare cells and a
metal-only ECO (release 1.4.1).
Rows R32 to R37 come from working release 1.5's two mends through the bench,
the layout and sign-off (runs r57 and r58), and rows R38 to R41 from release
1.5.1's (run r61).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - In ``func`` from power-up the clock gate's only enable was the capture pulse, so neither domain got a clock edge.
     - fatal
     - Gate enable is ``!test_mode | pulse``.
     - Every bench run goes through both controllers as built; the controller simulation on the final netlist.
     - closed: all ten bench runs pass; ``make occ-final`` passes
   * - R2
     - With ``lms_en`` = 1, a host tap write made after the loop read of the same slot was overwritten by the loop's write-back of the old taps, after ``reg_ack``.
     - major
     - A slot is in flight from its read to its write-back; a host write to an in-flight slot cancels that write-back.
     - bench run ``taps``: a write at every phase of a slot's loop under adaptation, read back.
     - closed: bench run ``taps`` passes
   * - R3
     - The clock mux switched on the raw ``scan_en`` while ``tclk`` was high and cut a short pulse into both trees.
     - major
     - The select comes from an unscanned flop on the falling edge of ``tclk``; the pulse logic synchronizes that flop.
     - Controller simulation on RTL and on the final netlist, measuring every high and low time at both tree outputs.
     - closed: ``make occ-final`` passes on the routed netlist
   * - R4
     - An early or late ``adc_rev`` put two writes into a one-entry bank buffer and could filter slot 0 with another slot's taps.
     - major
     - The marker is decoded at capture, at least three register stages ahead of the FIR, and a resync cancels every write-back in flight.
     - bench run ``markers``: early, late, missing and doubled markers with the tap-loop assertions on.
     - closed: bench run ``markers`` passes
   * - R5
     - ``TAP_CMD`` hung the register port while the ``sclk`` domain was in reset or ``sclk`` was stopped.
     - major
     - The ``sclk`` reset state reaches ``cclk`` through two flops and refuses the command; a 64-cycle time-out covers a stopped ``sclk``.
     - bench run ``sclk_stop``.
     - closed: bench run ``sclk_stop`` passes
   * - R6
     - A change of ``out_shift`` in turn 5 of a 16-turn window mixed two scales in every sum without a flag.
     - major
     - ``out_shift`` and ``win_len`` apply when the next window opens; each slot's fields travel with it.
     - bench run ``fields``.
     - closed: bench run ``fields`` passes
   * - R7
     - A write-1-to-clear of a sticky bit held in ``sclk`` read back as 1 for up to a turn.
     - minor
     - Sticky bits live in ``cclk``; each ``sclk`` event crosses as a toggle.
     - bench run ``status``.
     - closed: bench run ``status`` passes
   * - R8
     - The column partition's Metal1 rails had no path to its grid, since Metal1 and Metal5 are both horizontal.
     - fatal
     - Every level joins Metal1 rails to TopMetal1 straps by via stacks at every crossing, with Metal5 straps over the SRAM supply pins.
     - sign-off grid and ir checks of both levels.
     - closed: grid and ir pass at both levels
   * - R9
     - The controllers' own flops sat about 2 ns before the tree's sinks and broke the 0.6 ns skew.
     - major
     - Their clock branch is delayed into the domain's window; skew counts every sink.
     - The project's skew script on the flat routed design, per domain, mode and corner.
     - closed: ``make clock-report`` passes
   * - R10
     - The cell estimates did not add up, and the SRAM read budget took a 0.1 ns setup.
     - minor
     - The budgets state 24,000 cells at NTAPS = 4 and a 1.46 ns wire allowance on the SRAM read.
     - First synthesis count by level and unit; placed slack of the SRAM read paths.
     - closed: run r04_sizing and sign-off slack
   * - C1
     - A tap command that timed out with ``sclk`` stopped ran later on the slot that the host had set since; two ``CTRL`` writes with ``sclk`` stopped flipped their toggle twice and were never seen.
     - major
     - A timed-out command stays frozen with its own slot and word until ``sclk`` answers, and further commands are refused with ``cmd_error``; control values cross by toggle and acknowledge, and only the latest waiting value is kept.
     - bench run ``sclk_stop``; unit test of the crossings.
     - closed: bench run ``sclk_stop`` passes
   * - C2
     - With ``scan_en`` low for one ``tclk`` cycle, both capture pulses could fall after ``scan_en`` rose again, and the second was cut short.
     - major
     - The test protocol holds ``scan_en`` low for at least four ``tclk`` cycles in each capture.
     - Controller simulation across clock phases on RTL and on the final netlist.
     - closed: ``make occ-final`` passes in seven phasings
   * - C3
     - A slip found at the closing marker of a window came after the window's records had left, unflagged.
     - minor
     - The flag marks a revolution error seen in the window before the record was formed or at the marker that opened the window; the host discards the window before a flagged one too.
     - bench run ``markers``.
     - closed: bench run ``markers`` passes
   * - C4
     - Two error events in adjacent ``sclk`` cycles flipped the sticky toggle twice between two ``cclk`` samples, and the bit stayed 0.
     - major
     - Each event is held pending in ``sclk`` and the toggle flips only after ``cclk`` has acknowledged the previous flip.
     - bench run ``status``: a late marker at several clock phases.
     - closed: bench run ``status`` passes
   * - C5
     - The half-maximum width had no value for a negative peak and two values for an odd one.
     - minor
     - Width counts the bins with 2 a_b >= a_p at full precision, and is 0 when a_p <= 0.
     - bench runs against the reference model; unit test of the moment unit.
     - closed: all bench runs and the moment unit test pass
   * - V1
     - The controller simulation on the routed top ran with the slow corner's delays only, and a runt at a mode switch is a race that either corner can lose.
     - major
     - ``make occ-final`` runs every phasing at slow and at fast, each with its own SDF file; the fast one takes sign-off's minimum-RC parasitics.
     - ``make occ-final``; ``make controller-results-bad`` fails a log set without the fast corner.
     - closed: run r22, 7 of 7 runs pass at each corner
   * - V2
     - No timing check judged a clock multiplexer's select against its clock inputs; run r16 found a cut pulse there by simulation.
     - major
     - ``make select-timing`` times each select edge against both inputs of its multiplexer, and each gate's enable, at slow and fast.
     - ``make select-timing``; ``make select-timing-bad`` fails on the delay cell of run r16.
     - passes in run r22, narrowest select margin 0.151 ns at fast; not yet run by ``make signoff``
   * - V3
     - The hand-off Liberty was better than the block's own sign-off: late clock-to-output up to 0.28 ns at slow, and hold on the ``cclk``, ADC and ``m_axis_tready`` inputs 0.08 to 0.13 ns at fast.
     - major
     - The view session reads sign-off's SPEF, derates clock-to-output and clock-tree arcs by 5% as sign-off does, and widens each constraint by 10 ps and each delay by 5 ps for the timer's own spread.
     - ``make liberty-vs-signoff`` on every port group's worst path, setup, hold and both clock-to-output edges at slow and fast; ``make liberty-vs-signoff-bad``.
     - closed: run r25, ``make liberty-vs-signoff`` passes on release 1.1's views, +0.000 to +0.041 ns of pessimism
   * - V4
     - The verdict on the mutant ``u_acc_feed.mom_sums`` without reset changed from run to run.
     - minor
     - The top's configurations take ``patience = 4``. The mutant changes no output, since every reader of the register is qualified by a reset valid bit, so no test can kill it. Its deciding proof needs 14.4 to 15.6 s of CPU under a fixed limit of 17 s, which patience does not raise.
     - Sign-off mutant runs at patience 4 on the release 1.0 RTL under different machine loads, and run r24.
     - open: tool: the proof's CPU limit of 17 s does not follow ``patience``; run r24 proved the mutant, three earlier runs and run r31 (at all three tops) left it a survivor
   * - V5
     - Two builds of one commit gave equal layouts but GDS files with different bytes, because each held its write time.
     - minor
     - The GDS is written without timestamps.
     - Two builds of each level's GDS from one DEF, compared by SHA-256; the release manifest against a rebuild.
     - closed: run r24's GDS of both levels and of the ECO'd top equal those of another build byte for byte
   * - V6
     - The column's abstract has one supply strap pair off the 76.8 um pitch at its east edge.
     - minor
     - The grid generator repairs the strip of rows east of the banks, which the pitch misses, with a pair of its own; the floorplan page says so. The grid stays as released until a later layout change of the column.
     - Scratch runs of the grid stage on the column's floorplan.
     - traced: the pair is the grid generator's channel repair; the grid is unchanged
   * - R11
     - An ECO that takes up the wires of the changed nets and runs the detailed router also moves neighbouring nets and the clock trunks, against 81 ps of ``cclk`` skew margin in ``shift``.
     - major
     - The changed nets are routed in a scratch session in which every other net is special, and their wiring is spliced into the database; every held net is compared with the release.
     - ``bpr_top-eco`` sign-off (frozen, goals, slack); the held check of the ECO stages; the clock report on the ECO'd layout.
     - closed: run r24, ``frozen`` and ``goals`` pass (422 nets routed again, at most 427), 0 held nets changed, the clock report passes (``cclk`` skew in ``shift`` 0.530 ns)
   * - R12
     - Four new ``sclk`` flops in one chain would spread the chains by 5 flops.
     - minor
     - One new flop a chain, shortest chains first.
     - The floorplan and scan check and the scan flush on the ECO'd netlist.
     - closed: the ``sclk`` chains hold 749 or 750 flops (run r23) and the scan flush passes on the ECO'd netlist (run r24)
   * - R13
     - A new flop on a full clock leaf gives it 9 pins, over the fanout limit of 8.
     - minor
     - Each new flop joins a leaf of its own domain with fewer than 8 pins in reach, or one new leaf buffer is listed as an exception.
     - ``bpr_top-eco`` sign-off (electrical, frozen); the clock report.
     - closed: run r24, ``electrical`` passes; the one new ``cclk`` leaf buffer is listed as an exception
   * - R14
     - Whole fan-in cones are replaced, so cells added exceed the planned 60 to 120 of net growth.
     - minor
     - 60 to 120 cells is the net growth; the cells-added goal comes from the synthesized cones; the clear shares the tap command's time-out timer.
     - The ECO record's cell count; the frozen check's figures against the goals.
     - closed: 223 cells added and 81 swept (run r23), within the goals set from them (run r24)
   * - R15
     - After a time-out the clear has not been made, so a later read need not count only later drops; and a clear in the first cycles after reset would always get ``cmd_error`` if it copied the tap command's reset outcome.
     - minor
     - The read rule holds for a clear acknowledged without ``cmd_error``; with the ``sclk`` domain in reset the clear is acknowledged at once without an error.
     - Bench run ``drops_clear``: a clear in the first cycles after a reset, with ``sclk`` stopped and after it restarts.
     - closed: bench run ``drops_clear`` passes (run r24)
   * - D1
     - With one time-out timer, a tap command's late answer could acknowledge a clear that waits on the timer, or load a late read's word, and a clear's late answer could end a tap command's wait.
     - major
     - Each answer ends only its own request's wait; a late answer of the other kind acknowledges nothing and loads nothing.
     - Bench run ``drops_clear``: a tap command and a clear both pending after time-outs, in both orders.
     - closed: bench run ``drops_clear`` passes (run r24)
   * - D2
     - An answer in the time-out's own cycle had no outcome, and a pending flag set then could refuse every later clear.
     - major
     - The answer wins: acknowledged without ``cmd_error``, nothing pending; pending is the difference of the two toggles, so it cannot stay set.
     - Bench run ``drops_clear``: ``sclk`` restarted at each cycle around the time-out.
     - closed: bench run ``drops_clear`` passes (run r24)
   * - D3
     - The readout and crossings pages still said that ``drop_count`` clears only at reset, that only ``TAP_CMD`` writes are acknowledged late, and that the snapshot is 28 bits.
     - major
     - The readout and crossings pages describe the clear, its latency and the 29-bit snapshot.
     - Reading of the pages against the interface.
     - closed: the readout and crossings pages give the clear
   * - D4
     - The acknowledge latency of about 20 cycles did not match the structure, which gives 8 to 14 ``cclk`` cycles, and a snapshot taken at the clear's own edge was not excluded.
     - minor
     - The interface gives 8 to 14 cycles, and the answer rides the first snapshot taken at an edge after the clear's edge.
     - Bench run ``drops_clear``: acknowledge latency of each clear.
     - closed: clears are answered 8 to 12 ``cclk`` cycles after ``reg_req`` in ``drops_clear``
   * - D5
     - ``STATUS.cmd_error`` is sticky and shared, so firmware could not tell whether a clear succeeded.
     - minor
     - The interface states the firmware procedure: clear ``cmd_error``, clear, read ``STATUS``.
     - Reading of the interface.
     - closed: the interface gives the procedure
   * - D6
     - The reason given for a zero count while ``STATUS.sclk_reset`` reads 1 was false where ``CTRL.run`` is written during the reset.
     - minor
     - The reason is the locking marker and a whole window, at least 2048 ``sclk`` cycles.
     - Reading of the interface.
     - closed: the interface gives the reason
   * - D7
     - With ``sclk`` stopped after the clear's edge, the clear is made but times out with ``cmd_error``.
     - minor
     - The time-out row says the clear is made already or stays pending, and the copy follows once ``sclk`` runs.
     - Bench run ``drops_clear``: ``sclk`` stopped between the clear's edge and its snapshot.
     - closed: 6 of the 8 stops time out and 2 are answered, and every case passes (``build/so_eco_bench_d7``, run r24)
   * - D8
     - The verification plan had no test of the clear: the model's drop rule, the ``ID`` revision, ``DROPS_CLR`` reading 0, a clear in flight at a reset, a saturated count.
     - major
     - The bench's model allows a clear, and the run ``drops_clear`` covers the cases.
     - Bench run ``drops_clear``.
     - closed: bench run ``drops_clear`` (run r24); the clear at a saturated count by ``make eco-saturated-clear`` on release 1.1's and the grade's source copies, and at the ports by the ``drops_clear`` runs (``build/so_eco``, ``build/so_s150``)
   * - R16
     - At 6.666 ns the falling edge at the pin comes 3.333 ns after the rise, 0.067 ns before the ADC data settle, so the capture margin comes only from the capture flops' insertion delay and depends on the clock's high time. Release 1.1's capture tree and path would keep about +0.36 ns at fast with a 50% high time, +0.02 ns with 45%, and would fail with 44%, and an SDC with a 50% waveform does not show it.
     - serious
     - The grade is built for a high time of 45% to 55% (3.000 to 3.667 ns), which the interface gives as the grade's requirement on the ADC clock. The grade's SDC adds 0.333 ns of setup and hold uncertainty to every path between opposite edges of ``sclk``. The capture leaf is placed late in the ``sclk`` skew window, between its floor and the 0.6 ns skew limit, as listed useful skew, and the 3.0 ns insertion limit keeps hold at 55%. The interface states release 1.1's own range from its sign-off slack.
     - ``bpr_top_s150`` sign-off slack on ``adc_*`` at fast and slow; the clock report's capture leaf line at both corners.
     - closed: run r29, ADC setup +0.105 ns at fast with the 45% high time modelled; capture leaf 0.895 to 0.998 ns at fast (floor 0.804 ns) and 2.004 to 2.240 ns at slow (floor 1.092 ns); the half-cycle path out of ``capture_rev`` keeps a positive slack at slow
   * - R17
     - A zero-delay simulation at 6.666 ns captures the ADC inputs 3.333 ns after each rise, so a bench that changed ``adc_*`` later than that would capture the previous sample and fail a correct design.
     - checked, no fault
     - None needed. The bench drives ``adc_data`` and ``adc_rev`` 1.0 ns after each rise, so release 1.1's bench judges the grade unchanged.
     - The grade's bench on RTL and netlist with ``+period_ns=6.666``.
     - closed, with a finding: the ADC drive is as stated (run r29, the grade's bench passes every run but one on RTL and netlists); the one is G1
   * - R18
     - On the kept 2.93 mm2 outline each 1% of cell area moves the starting utilization by about 0.2 points, so a 5% growth at the shorter period gives 54%, and 53% would need about 3.00 mm2, outside the goal of 2.90 to 2.96 mm2.
     - minor
     - The first synthesis at 6.666 ns is counted before the floorplan. Synthesis keeps the starting utilization within 52.5% to 53.5% by area recovery and leaves sizing to placement. A figure outside the band stands as a listed miss with its cause, and the outline stays, since the chip's slot fixes it.
     - The grade's first synthesis count; the floorplan and scan check on the grade's placed top.
     - closed: 26,243 cells and 53.15% starting utilization on release 1.1's outline (run r27); ``make check-floorplan-s150`` passes (run r29)
   * - R19
     - Both grades would hand off a column macro named ``bpr_acc_col`` with equal pins and netlist but a different GDS and Liberty. A chip library that kept release 1.1's column beside the grade's top would pass DRC, LVS and timing while the GDS held the column built for 7.5 ns.
     - minor
     - Every view of the grade names its column ``bpr_acc_col_s150``, and the grade's top refers to that name. The grade's sign-off and flat timing read the column only from the grade's own build.
     - The grade's hand-off read-back, with no cell name shared with release 1.1's views unless the content is equal; the grade's LVS and flat timing.
     - closed: the grade's LVS and flat timing read only ``bpr_acc_col_s150`` (run r29); ``make s150-cell-names`` passes against release 1.1's views, with the top renamed ``bpr_top_s150`` in the grade's hand-off
   * - G1
     - The locked bench's ``drops_clear`` run stops ``sclk`` 1 to 8 edges after a clear's request and asks that the sweep reach both a time-out and an answer. At 6.666 ns the eight stops span 53 ns and, with the run's seed 21, all come before the first count snapshot after the clear: every outcome is correct, but the sweep's own coverage check fails.
     - major
     - None in the bench, which is locked, nor in the design, which the sweep does not fault. The grade's bench adds the same run with seed 4, which reaches both outcomes (7 timed out, 1 answered); the run with seed 21, and gatesim, coverage and mutants that stop on it, stand in ``signoff/pending`` with this cause.
     - Bench runs ``test=drops_clear`` and ``test=drops_clear,seed=4`` of both grade levels.
     - closed by R20: the ECO patch's sweep takes its range from the clear's cycle (runs r31 and r32)
   * - R20
     - The ``drops_clear`` sweep's range of 1 to 8 edges was set at 7.5 ns, where it spans the clear's cycle (6 time-outs, 2 answers). At 6.666 ns it ends before the clear's count snapshot for seeds 1 to 7 but 4, so the run fails its own both-outcomes check while every outcome it checks is correct (row G1).
     - serious
     - The sweep's range comes from the clear's cycle as the crossings page gives it: the clear is made 2 ``cclk`` cycles and 3 ``sclk`` edges after the request, and its answer leaves ``sclk`` at most one counter round trip of 3 ``cclk`` cycles and 3 ``sclk`` edges later. The stops run from 1 edge to the edges in 5 ``cclk`` cycles and 7 more (14 at 7.5 ns, 15 at 6.666 ns). Only that range, and a line giving the last time-out and the first answer, change in the ECO patch; its RTL hunks, every other check and the time-out bound stay as they were.
     - ``make drops-clear-sweep`` (seeds 1 to 8 at 7.5 and 6.666 ns); the ECO's netlist against release 1.1's; sign-off of ``bpr_top-eco`` and of both grade levels.
     - closed: 16 of 16 runs reach both outcomes, the last time-out after at most 11 edges (run r31); the ECO's synthesized and routed netlists are byte for byte release 1.1's; the grade's pending rows of this cause are gone
   * - R21
     - The grade's clock report walked 3,858 ``sclk`` sinks against release 1.1's 5,266 with the same script, so the grade's ``sclk`` skew, insertion delay and SRAM lead were the top's own sinks'. A report that counts what it reaches can't see what it missed.
     - serious
     - The walk takes each driver's loads from its wire edges, which reach leaf pins inside module instances. It used to take the net's pins, where a column's ``clk`` is a hierarchical pin; the timer's edges from that pin belonged to the top's leaf buffer output at the grade's columns and to the column's root buffer at release 1.1's, so the grade's walk stopped at each column. Each domain's walk must now reach every register and macro clock pin that a backward trace from its port finds, and no instance may link as an empty box or a block's timing abstract.
     - The grade's clock report at slow and fast in every mode; ``make clock-report-bad`` (a sink behind a tri-state buffer) and ``make s150-clock-sinks-bad`` (the columns as abstracts, and without their netlist).
     - closed: 5,266 ``sclk`` and 504 ``cclk`` sinks in every mode and corner, ``sclk`` skew 0.530 ns at slow and 0.263 ns at fast over all of them (run r31); the count check failed on release 1.1's walk (3,858 of 5,266) and on the tri-state case, and the link check on both planted inputs
   * - R22
     - The power goal was set on the whole workload run, 46% of which is configuration (``CTRL.run`` set at 124.0 us of 267.2 us). Idle registers weigh most there, so a whole-run average flatters gating. Release 1.1 takes 64.31 mW over the whole run and 79.31 mW in acquisition.
     - serious
     - The goals hold in five turns of steady acquisition, 140.0 to 216.8 us of the locked bench's workload run, at ``typ_1p20V_25C`` in ``func``: at most 63.4 mW for the top with four columns and 5.21 mW for one column, 80% of release 1.1 in the same window. Whole-run figures stand beside them.
     - ``make power-window-release-1-1`` on release 1.1's build; sign-off ``power`` and ``goals`` of ``bpr_top_lp`` and ``bpr_acc_col_lp``.
     - closed: release 1.1 measured in the window, 79.31 mW and 6.52 mW (run r35); release 1.3 62.467 mW and 5.202 mW a column, both goals met, with one bins word held for each column (run r45; run r42 gave 62.240 mW and 5.355 mW); over the whole run 44.45 mW and 2.440 mW (run r46)
   * - R23
     - One ``sg13g2_slgcp_1`` driving eight scan flop clock pins breaks the 150 ps clock slew limit at typical. The cell comes in one size, and its output slew is 0.105 ns at 23.4 fF and 0.167 ns at 39.0 fF, where eight pins with their wire take 36 to 38 fF. The gate alone adds 0.29 to 0.36 ns at slow.
     - serious
     - A gate drives at most six clock pins, or one clock buffer for its group. The tree taps each gated branch earlier by the gate's delay, 0.3 to 0.4 ns alone and 0.5 to 0.65 ns with its buffer at slow. Release 1.1's ``sclk`` tree has that room: 2.180 ns of 3.0 ns insertion at slow, 0.244 ns of 0.6 ns skew.
     - Sign-off ``clocks`` (clock pin slew) and ``electrical`` of both release 1.3 levels; the clock report at slow and fast.
     - closed: sign-off ``clocks`` and ``electrical`` pass at both levels (runs r42 and r45): clock pin slew at typical 147.5 ps in the column (``y_bins_q[2]``, behind a gate of six pins) and 84.7 ps at the top (run r45); ``make lp-checks`` walks every gate at slow, typical and fast (runs r42 and r45)
   * - R24
     - The select timing check stops at the first inferred gate. It finds the controllers' gates by the library's clock gate flag, skips pins that ``tclk`` also reaches, and demands that every library clock gate be among those found. Every register gate behind a controller's multiplexer fails that demand, and one that the walk does reach fails with "has 2 enable inputs".
     - serious
     - The controllers' gates are the gates that feed a multiplexer's functional input. Other gates are counted apart and their enables are left to sign-off's gating checks. A third bad case wires a gate ahead of a multiplexer.
     - ``make select-timing`` on release 1.3's routed top; ``make select-timing-bad`` with three cases.
     - closed: ``make select-timing`` and ``make select-timing-bad`` with three cases pass on release 1.3's routed top in runs r42's and r45's ``make lp-checks``
   * - R25
     - The controller simulation's probe sits on a sink behind a gate, which gives no pulse: every valid is 0 after reset and four shift cycles, so every gate stays closed in capture.
     - minor
     - The probe watches a free sink, whose clock no gate holds.
     - ``make occ-final`` on release 1.3's routed top at slow and fast.
     - closed: ``make occ-final`` on release 1.3's routed top at slow and fast, probe on a free sink, 7 of 7 phasings (runs r42's and r45's ``make lp-checks``)
   * - R26
     - The starting utilization falls on the kept outline. Release 1.1 starts at 52.9%, and the FIFO alone trades the enable logic of 1,024 bits, about 18.1 um2 a bit, for 176 gates of 30.8 um2 at six pins a gate, about 13,100 um2 or 0.46 points of the 2.877 mm2 core.
     - minor
     - The utilization is reported as it comes. A start below 52.5% stands as a listed miss with its cause, and nothing pads the design.
     - The first synthesis count of both release 1.3 levels; the floorplan and scan check of the placed top.
     - closed: 53.19% on release 1.1's outline (runs r41 and r42) and 53.62% with the held bins words (run r45), no padding; the floorplan and scan check passes (runs r42's and r45's ``make lp-checks``)
   * - R27
     - Release 1.1's synthesis script bars both gate cells and keeps every register, so it can neither infer a gate nor keep an instantiated one.
     - minor
     - The new levels take a synthesis script of their own. The column infers its gates, the top instantiates them where the controllers' gate and multiplexer block inference, and the first synthesis is counted before the floorplan.
     - The first synthesis count by level and unit, with the gates counted; sign-off ``size`` of both levels.
     - closed: ``make lp-count`` counts 3,547 of 5,764 register bits behind gates over the top and four columns; sign-off ``size`` passes at both levels (run r42)
   * - R28
     - The spares push the starting utilization out of the floorplan check's band. Release 1.3's top starts at 53.62% of the 2.877 mm2 core (run r45); sixty-five clusters of 274 um2 add 17,800 um2, 0.62 points: 54.24%, over the band of 52% to 54%.
     - serious
     - Clusters go only in 175 um tiles whose placed cells cover 30% of them, within 0.35 points of the core (10,069 um2, 33 clusters of 304.82 um2), and at least 4 lie within 150 um of the register port's centre. The starting utilization with spares is the release's figure, with the figure without them beside it.
     - ``make check-floorplan-sp`` on the placed base; the spares stage's budget and port distance checks.
     - closed: 32 clusters, 9,754.2 um2, 0.339 points; 53.96% with spares and 53.62% without, inside 52% to 54%; 7 clusters within 150 um of the register port's centre (the base's build)
   * - R29
     - The held route can shut in a spare's pins, and no cell may move. Every spare output is open in the base, so the router may run Metal2 over it; release 1.1's held route shut in pins on 33 of its 130 new cells (run r21) and moved 53 cells (run r23), and release 1.4.1 locks ``cells_moved`` at 0.
     - serious
     - Each open spare output gets a Metal2 routing blockage of one Via1 pad, 0.29 x 0.29 um, on its largest Metal1 shape that holds a whole Via1 cut, on a Metal2 track where one crosses it; inputs need none. A check of every spare pin on the routed base fails on a pin with no free Via1 landing. The ECO lifts the blockages over the outputs it uses and routes again the base nets on changed pins.
     - ``make spare-access`` on the routed base; ``make spare-access-bad`` (a spare output under another net's Metal2); the ECO's held route, ``make meco-route``.
     - closed: 544 spare cells and 1,760 signal pins, every one with a free access point (the check found 2, then 7 shut-in outputs before the present rule); ``make spare-access-bad`` fails on the covered output (the trial's layout); the held route of release 1.4.1 routes 40 nets with 0 router violations and 0 held nets changed
   * - R30
     - The new flop's clock, reset and scan enable nets have no free load, and no cell may be added. Release 1.1's ECO found no ``cclk`` leaf of fewer than 8 pins within 56.6 um of its new flops and added a leaf buffer (run r23), and its repair added 6 buffers on nets that the new flops pushed over the fanout limit of 8 (run r21); release 1.4.1 locks ``cells_added`` at 0.
     - serious
     - Spare flops take their domain's reset on ``RESET_B`` and ``scan_en`` on ``SCE`` in the base. Each cluster has a spare clock gate with ``GATE`` and ``SCE`` on its tie-low, a leaf of the tree like release 1.3's gates of six registers or fewer, so the gate is a sink of the built tree, reached earlier by its own delay, and its flops hang on a routed clock net from it. The ECO opens the gate by moving ``GATE`` to the cluster's tie-high, and moves the sibling flop's clock pin to the tie-low.
     - Sign-off ``electrical`` and ``clocks`` of release 1.4.1; the clock report with the new sink in every mode at slow and fast.
     - closed: release 1.4.1 opens ``spare_x05y02``'s gate by ``GATE`` alone, no net over the fanout of 8 (``make meco-plan``), 0 cells added; run r49's sign-off of release 1.4.1 passes ``electrical`` (fanout at most 8 everywhere) and ``clocks`` (4,511 clock pins, the base's and the new flop), and its clock report times the new flop among 517 ``cclk`` sinks in every mode at slow, fast and typical (``make meco-checks``)
   * - R31
     - The fallback for the spare flops' clock fails a project check, and a trial on a placed database can't decide. A spare ``sg13g2_slgcp_1`` makes the project's scan check demand that its flops be on a chain, and spare flops are on none; a placed database runs only sign-off's early checks, which judge no spare register.
     - serious
     - The scan check leaves out a scan flop only by its wiring, never by name: its clock pin on a tie cell, or behind a gate whose ``GATE`` and ``SCE`` are on tie-low outputs; two bad cases. The trial is a routed layout of release 1.3's top with one cluster in each domain, one flop behind the closed gate and one with its clock pin tied, judged by the whole sign-off and the project's own checks before the full base.
     - Run r47: the trial's whole sign-off and own checks; ``make spare-scan-bad`` (a spare gate's ``SCE`` on ``scan_en``; a spare flop on its gate's input clock).
     - closed: run r47, 32 sign-off checks pass and ``record`` alone fails, having no row for a trial; ``equiv``, ``rtl``, ``structure``, ``clocks``, ``constrained`` and ``electrical`` pass with the spare registers; the scan check leaves out 4 flops by structure; 234 of 712 leaves hold 8 sinks and the nearest ungated ``sclk`` leaf lies 323 um from the north-strip cluster, so each cluster takes a gate; both bad cases fail with one clocked scan flop on no chain; on the base 4,546 scan flops, 4,482 on a chain, 64 behind closed gates
   * - R32
     - The plain mend fails the bench: the bank reset as the domain's reset through two flops keeps the pin drivers running for two edges into a reset, and the bench's bank watch sees ``A_MEN`` at 1 at an edge while ``rst_n`` is low (4 of 17 runs, run r57). No design can both hold a bank's pins through an edge that ``rst_n`` falls just before and keep that edge idle, unless the edge does not reach the bank.
     - serious
     - The banks run on a clock gate whose enable is the domain's reset: it passes no edge from the first ``sclk`` edge after ``rst_n`` falls. The pin drivers clear at the second edge, while the banks take none.
     - The bench of ``bpr_top_sp-fix``; ``bank_reset_tb``.
     - closed: the bench passes 17 of 17 and ``bank_reset_tb`` finds no pin change in a window over 175 resets (run r58); where ``rst_n`` falls within the gate's own setup and hold window, some 0.1 ns wide at slow, the first edge may pass, and takes steady pins
   * - R33
     - ``bank_reset_tb`` judged a pin change only at the next bank edge and skipped gaps of more than 1.5 periods, so a gated clock hid a change in the last edge's hold window: the slot counter's bank outputs on the domain's reset passed it.
     - serious
     - Each edge's hold window is judged when it closes, whether or not another edge follows.
     - The planted fault ``fix/faults/tap_strobe_on_domain_reset.patch``.
     - closed: the fault fails ``bank_reset_tb`` with 26 changes in hold windows, and sign-off's ``faults`` check catches it (runs r57 and r58)
   * - R34
     - Release 1.3's clock tree takes a gate buffer of eight pins or fewer as a leaf; the banks' gate drives six macro clock pins across the die, so it got no tree: ``A_CLK`` slew 2.594 ns at slow and ``sclk`` latency up to 4.249 ns (run r57).
     - serious
     - A gate or gate buffer that drives a macro's clock pin is no leaf.
     - Sign-off ``electrical`` and ``clocks`` of ``bpr_top_sp-fix``.
     - closed: both pass on the layouts after the change (runs r57's layout 2 and r58)
   * - R35
     - A bank reset low from power-up acts in simulation only at a clock edge, and the gate, closed through the whole reset, gave the columns none: the gate-level simulation at seed 2 left reset with a column's start state (12 of 24 runs, run r57).
     - serious
     - The gate opens again once the bank reset has held the pin drivers clear for a cycle (a third flop), so the banks take edges with their pins at rest until the domain leaves reset.
     - Sign-off ``gatesim`` of ``bpr_top_sp-fix``.
     - closed: run r58
   * - R36
     - The record tags need entries for every start that the feed's four cycles and the moment unit's eight hold at once. One resynchronization gives at most two starts in four cycles and three in eight; release 1.5 sized the rings to that.
     - minor
     - Superseded by R38.
     - ``short_first_turn_tb`` at first turns of 1, 2 and 3 cycles.
     - closed: ``make fix-tests`` (run r61)
   * - R37
     - Release 1.1's outline is kept for pin compatibility, so every register that a mend adds raises the starting utilization. Release 1.5's mends add 79 registers (53.90% without spares), release 1.5.1's tag entries 210 more flops: the placed top starts at 54.58% without spares and 54.90% with its 30 clusters, over the floorplan check's band of 52% to 54%.
     - minor
     - None within the outline: the misses stand in ``signoff/pending`` under ``fix-check-floorplan`` and ``check-floorplan-sp`` with their figures, and the checks fail on a missing row or a stale figure.
     - ``make fix-check-floorplan``, ``make check-floorplan-sp`` in ``make fix-checks``; ``make fix-check-floorplan-pending-bad``.
     - open: listed misses, 54.58% and 54.90% (run r61)
   * - R38
     - A marker held high resynchronizes the counter in every cycle, so a slot start can come in every cycle: up to four starts wait in the feed's delay and eight in the moment unit's. With release 1.5's two and three entries a third start within the moment unit's delay overwrites a waiting tag, and the closing window's last whole slot's record is replaced by a later window's slot 0 (a marker held for 2 or 3 cycles, on time or early, and markers at M + 2046 and M + 2047 at ``win_len`` 3).
     - serious
     - Each ring has as many entries as its delay has cycles: 4 in the feed, 8 in the moment unit.
     - ``resync_records_tb`` (11 cases); ``make fix-tests-before-1-5``; the fault ``fix/faults/moment_tags_three_entries.patch``.
     - closed: the bench fails 6 of 11 cases on release 1.5 and passes all on release 1.5.1 (run r61). A feed with three entries changes no record in the bench's cases, since the entry that it loses belongs to a cut slot: no test fails on it.
   * - R39
     - Release 1.5's banks' gate took the domain's reset on its enable, so a fall of ``rst_n`` inside the latch's setup and hold window let the first edge reach the banks late while their pins moved.
     - serious
     - The gate's enable is ``test_mode | stage1 | ~stage3``, from the bank reset's ``sclk`` flops: E1 passes whole with the last access, E2 and E3 are blocked while the pin drivers clear, E4 on. The locked bench's bank watch takes the first edge after a fall of ``rst_n`` as the cut pipeline's last access.
     - ``bank_gate_tb`` (rst_n falling at 76 phases of the cycle), ``bank_clock_tb``, ``bank_reset_tb``; the fault ``fix/faults/gate_enable_on_domain_reset.patch``.
     - closed: ``bank_gate_tb`` sees the enable move off a clock edge at all 76 phases on release 1.5 and at none on release 1.5.1 (run r61)
   * - R40
     - With release 1.5.1's placement release 1.4's tile rule (30% fill) gives 34 clusters, 510 spares of 10,364 um2, over the budget of 0.35 points of the core (10,069 um2): the spares stage stops.
     - minor
     - The tile rule takes tiles at 32% fill or more: 30 clusters, 0.318 points, five within 150 um of the register port.
     - The spares stage's budget and register port checks.
     - closed: run r61
   * - R41
     - The survivor proofs compare the moment unit's state through a 1,024-bit probe; with the 8-entry ring that state is 1,085 bits, so its first bits dropped out of the comparison and the induction failed.
     - minor
     - Release 1.5.1's proofs use a 2,048-bit probe.
     - ``make fix-survivor-proofs``.
     - closed: both proofs pass and the bad twin fails (run r61). No check holds a probe's width to its state's.

Surviving mutants of release 1.2's bench
----------------------------------------

Runs r31 and r32 left these mutants alive: at the three tops bit 62 of
``u_lms.update_taps``, ``u_acc_feed.mom_sums`` without reset, the inverted
load condition of the final peak and an inverted ``window_ctrl[27]``; at the
columns three more, and at the release bars, where the column is judged by
the top's bench alone, six more.
Release 1.2.1's bench answers each one, by a test that fails on it or by a
proof or reasoning that it changes no output and no macro pin.
The new tests are the bank checks of the verification page, in the SRAM's
simulation model.
Each mutant's number is that of run r31's draw (``runs/N.log`` of its
mutant folder).

.. list-table:: Figures before and after
   :header-rows: 1

   * - level and bars
     - release 1.2 bench (r31, r32)
     - release 1.2.1 bench (r33, r34)
   * - ``bpr_top``, sign-off draw
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - ``bpr_acc_col``, sign-off draw
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - column judged by the top's bench alone (release bars)
     - 26 of 30, 15 of 20 (r32, grade)
     - 29 of 30, 18 of 20 (r34, both grades)

.. list-table:: Answers
   :header-rows: 1
   :widths: 14 30 40 16

   * - mutant
     - what it changes
     - answer
     - run
   * - top 8: bit 62 of ``u_lms.update_taps`` stuck at 1
     - Bit 62 of every tap word written back by the loop, an unused bit above the last tap. The FIR takes bits 0 to 59 and the host path masks the rest, so no port shows it. The tap banks' ``A_DIN`` does.
     - Caught by the tap word check: "tap_even word 0 written 4f97081195f61fa6, the bits above the last tap must be 0".
     - r33, ``bpr_top``, ``runs/8.log``
   * - top 21 and 25 of the same draw (``A_REN`` held high at a column bank; ``u_acc_col2.rd_en_q`` stuck at 1)
     - Sign-off set them aside as RAM pins while idle. They are power: a read and a write together, and reads in reset.
     - Caught by the access checks: "acc_col0.acc_even access with A_WEN 1 and A_REN 1" and "acc_col2.acc_even has A_MEN 1 at 11250 while the sclk domain is in reset (edge 2)".
     - r33, ``bpr_top``, ``runs/21.log`` and ``runs/25.log``
   * - column 15 (release bars 15): ``rd_en_q`` stuck at 1 in ``read_odd``
     - The odd bank is read in every cycle of an odd slot but its write cycle: three reads a slot that nothing uses.
     - Caught by the schedule check: "acc_col0.acc_odd read word 255 without its write three edges later".
     - r33, ``bpr_acc_col``, ``runs/15.log``
   * - column 26 (release bars 26): ``rd_en_q`` never reset
     - With a random start, reads in every cycle of the reset.
     - Caught by the in-reset check: "acc_col1.acc_even has A_MEN 1 at 48611250 while the sclk domain is in reset (edge 9)".
     - r33, ``bpr_acc_col``, ``runs/26.log``
   * - column 97 (release bars 97): ``rd_par_q`` inverted
     - Each slot's read and write go to the other parity's bank, so the ports see nothing, but every word sits in the wrong bank.
     - Caught by the stored-word check at the end: "acc_col0.acc_even word 0 (slot 0) holds 0000000000000000, the model ffcdffe3fff8ffff".
     - r33, ``bpr_acc_col``, ``runs/97.log``
   * - release bars 14, 98, 112: ``~rd_par_q`` lost or stuck at 1 in ``read_even``
     - The even bank is also read in odd slots, reads that nothing uses.
     - Caught by the schedule check: "acc_col0.acc_even read word 0 without its write three edges later". 112, the same change drawn again in run r32, is not in run r34's draw.
     - r34, ``bpr_acc_col_s150`` at the release bars, ``runs/14.log`` and ``runs/98.log``
   * - release bars 29: ``~write_odd`` stuck at 1 in ``read_odd``
     - It differs only when a read of the odd bank meets that bank's write. At the top that never happens in functional operation: only a resync shortens the gap between two reads of a column, and the slot after a resync is slot 0, in the even bank, so the next odd-bank read comes at least five cycles after the last odd-bank read's write. Reasoning, not a proof. A scan-loaded state in capture can make the meeting, and the bench does not compare the captured chains bit by bit.
     - Changes no output and no macro pin in functional operation. ``acc_col_tb`` catches it at the column's sign-off bars, reading the odd bank three cycles after another odd-bank read.
     - column's sign-off mutant run
   * - release bars 100, 106: ``add_valid & add_last`` stuck at 1 at ``sum_bins``
     - The column's ``sum_bins`` follows each new word between sums, while ``sum_valid`` is low. The top takes a column's sums only with its ``sum_valid`` (``u_acc_feed``'s ``selected_sums``), so no top output and no SRAM pin changes. The column's own output pins do.
     - Not caught by the top's bench: sign-off's bench may not reach into the design, so the column's pins at the top can't be watched, and a column's model would replace the design under test. ``acc_col_tb`` catches both at the column's sign-off bars ("without sum_valid"). Listed in the README's weak points.
     - column's sign-off mutant run
   * - 34: ``u_acc_feed.mom_sums`` never reset
     - ``mom_sums`` while ``rst_n`` is low and until the first ``sclk`` edge after it. No output, macro pin or record.
     - Proved. The register loads in every cycle. The moment unit takes its sums into ``run_val`` and the peak hold only with ``in_valid``, and into the charge, moment and width sums only behind ``delay_valid``, ``part_valid``, ``scaled_valid`` and ``term_valid``, which are reset. A word loaded in reset travels with valid 0. The proof holds both copies of feed and moment unit equal in that state, with each data stage masked by its valid bit, by 2-step induction; it covers the register with its reset branch missing and as a flop without reset. The bad twin, ``mom_valid`` without reset as well, fails in its base case.
     - proofs ``mom_sums_held`` (13.9 s), ``mom_sums_plain`` (10.9 s), ``mom_sums_bad``
   * - 104: load condition of ``final_peak_val`` and ``final_peak_idx`` inverted
     - Both registers load in every cycle but the one with group 3 at ``delay_valid[4]``, which they skip. ``out_peak``, ``out_peak_val`` and ``out_width`` take them one cycle later, with ``width_done``. They then hold the peak hold of the cycle before instead of that cycle's.
     - Proved. The two differ only when a group 3 enters the moment unit three cycles after another. Group 3 is phase 3 of a slot. Every stage from the slot counter to the moment unit's input is a register without enable: front 2, FIR 4, feed 1, column 3, feed 1. The slot counter's phase steps by one each cycle or restarts at 0 on a marker, so two phase 3 cycles are at least four cycles apart. No marker pattern gives three.
     - proofs ``group3_spacing`` and ``peak_load_spaced`` (12.0 s); ``peak_load_free``, with groups unconstrained, gives ``out_peak_val`` 0x3002 against 0x2002 at step 8
   * - 109: ``u_front.u_window.window_ctrl[27]`` (``lms_en``) inverted
     - The register's inverted output also feeds its hold path, so between turn starts the bit toggles in every cycle. ``smp_ctrl.lms_en`` reads the loaded value at phases 1 and 3 and its inverse at phases 0 and 2. Before the first turn start after a reset it reads the inverse at phases 1 and 3. No output, macro pin or record.
     - Proved. A turn start loads the register at the same edge as the slot counter's cycle 0 reaches ``smp_tag``, so phase 0 of slot 0 sees the inverse and phase 3 sees the loaded value; each marker, early, late or doubled, gives a turn start at cycle 0, a missing one gives it at the wrap to cycle 0, and so each restarts both. The FIR carries ``smp_ctrl`` with ``smp_tag`` through the same three registers, and the LMS reads ``lms_en`` only at phase 3, as ``update_valid``, and with ``mu`` other than 0. From reset to the first turn start, ``mu`` holds its reset value 0, so no update is written. A stopped ``sclk`` and the scan modes give the counter and the register the same edges, and ``run`` acts on neither. The proof holds both copies of the front equal but for ``lms_en``, and ``lms_en`` equal at phase 3 wherever ``mu`` is not 0, by induction.
     - proof ``lms_en_phase3`` (0.6 s); ``lms_en_any_phase``, which reads at every phase, fails

The three proofs run in ``make survivor-proofs``, which CI runs.
With the bank checks in place, sign-off no longer sets the top's column-bank mutants aside and needs no replacement
draws, so ``mom_sums`` without reset is not in the top's release 1.2.1 draw; the proof stands for it, and so does the
'tool:' finding that sign-off's own proof of it stops at a CPU limit of 17 s that patience does not raise.
Mutants 104 and 109 stay survivors in sign-off's count, since its proofs end undecided.

Surviving mutants of release 1.4.1's bench
------------------------------------------

Sign-off's mutant check of ``bpr_top_sp_meco`` on the patched RTL (commit
e755395, ``--only mutants -j 4``, folder ``build/signoff_meco_mutants``)
catches 28 of 30 drawn over all modules and 20 of 20 in control logic.
Both survivors lie outside the change, and sign-off's own proof of each stops
at its bound of 8 time frames.
Release 1.3's top has the same two mutants in its draw; there sign-off proves
mutant 11 equal in 1.8 s and replaces it, and only mutant 12 survives.
``make meco-survivor-proofs`` proves both on the patched copy, each with a
bad twin that must fail.

.. list-table:: Answers
   :header-rows: 1
   :widths: 14 30 40 16

   * - mutant
     - what it changes
     - answer
     - run
   * - 11: bit 4 of ``moved`` stuck at 0 in ``moved > TAP_MAX`` (``u_lms``)
     - The comparison that saturates an updated tap at 2047 reads ``moved`` with bit 4 cleared.
     - Proved. Clearing bit 4 lowers a value by 0 or 16, and a value above 2047 keeps a bit of weight 2048 or more, so the comparison gives the same answer for every value. The proof holds two copies of the LMS unit equal in their taps, running sums and outputs by induction, with the unit's clock gates passing the clock since each register keeps its own enable. The bad twin, bit 11 stuck at 0, turns 2048 into 0 and fails in its base case.
     - proofs ``meco_lms_bit4`` (1.4 s), ``meco_lms_bit11``
   * - 12: ``u_acc_feed.mom_sums`` never reset
     - As in release 1.3, whose feed and moment unit the patch leaves unchanged.
     - Proved on the patched copy by release 1.3's proofs, run from it.
     - proofs ``lp_mom_sums_held`` (25.3 s), ``lp_mom_sums_plain`` (22.1 s), ``lp_mom_sums_bad``

Surviving mutants of release 1.5.1's bench
------------------------------------------

Sign-off's mutant check of ``bpr_top_sp-fix`` (run r61) catches 26 of 30 drawn over all modules and 20 of 20 in
control logic. Survivor 12, bit 4 of ``moved`` at the comparison with ``TAP_MAX``, is release 1.4.1's and is proved
equal by ``fix_lms_bit4`` (``make fix-survivor-proofs``), as for release 1.4.1 above.

.. list-table:: Answers
   :header-rows: 1
   :widths: 14 30 40 16

   * - mutant
     - what it changes
     - answer
     - run
   * - 13: ``u_acc_feed.mom_sums`` never reset
     - As in releases 1.3 and 1.4.1; the feed and moment unit hold their tags in rings.
     - Proved on release 1.5.1's source, with the rings' entries and pointers in the proofs' shared state, through a
       2,048-bit probe of the moment unit.
     - proofs ``fix_mom_sums_held``, ``fix_mom_sums_plain``, ``fix_mom_sums_bad`` (``make fix-survivor-proofs``)
   * - 14: ``u_moments.u_tags.entry[122]`` inverted
     - Bit 20, ``acc_first``, of the moment unit's fourth tag entry. The entry takes one slot start in eight; the
       bench's runs give no failing record with it, and why was not worked out.
     - ``tag_ring_tb`` checks every read of both rings against the tag written its delay before, for runs of starts in
       every cycle and sparser ones, with every bit of every entry read as 0 and as 1; it fails on the mutation. The
       planted fault ``fix/faults/moment_tag_entry_bit_inverted.patch`` makes sign-off's ``faults`` check show it.
       No bench at the ports fails on it: whether it changes a record in some marker pattern is not shown.
     - ``make fix-tests``; sign-off ``faults``
   * - 20: ``u_rst_bank.stage3`` stuck at 1
     - The banks' gate stays closed after E1 through the whole reset. In silicon the pin drivers' asynchronous clear
       holds them cleared as well; in simulation a bank reset low from power-up reaches the columns only at a clock
       edge, which a start state of zeros, the bench's, hides.
     - ``bank_clock_tb`` checks the banks' clock edge by edge and fails on the mutation with no bank edge from E4; the
       planted fault ``fix/faults/bank_gate_stays_closed.patch`` makes sign-off's ``faults`` check show it.
     - ``make fix-tests``; sign-off ``faults``
