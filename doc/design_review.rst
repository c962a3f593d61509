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
Rows V1 and V2 come from the review of release 1.0.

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
