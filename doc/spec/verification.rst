Verification
============

The testbench ``bpr_tb`` holds ``bpr_top`` once, as ``dut``, and works only
at its ports.
It drives the ADC port, the register port and the stream sink like the
neighbours on the chip, and checks every record and every register value it
reads against the reference model ``bpr_model_pkg``.
The model is written from the interface page and from the Pipeline section
of the Narwhal-BPR architecture, not from the RTL.
Expected values come only from the model.
Verilator builds the bench (``--binary --timing``), and each run is chosen by
``+test=NAME``, with an optional ``+seed=N``.
A run passes when its last line is ``BENCH PASS``.

Reference model
---------------

The model takes one ``sclk`` cycle of the ADC port at a time, as the bench
drives it, and keeps the state that the interface page describes:
the slot counter and its marker rules, the turn count, the window sequence,
the control fields in force, the taps of all 512 slots, and the 16 sums of
every slot.

.. list-table::
   :header-rows: 1

   * - part
     - behaviour
   * - slot counter
     - The first marker after reset locks the counter and starts turn 1.
       A marker where the counter wraps starts a turn without error.
       A marker in any other cycle makes that cycle phase 0 of slot 0 and is an error (a resync).
       A wrap without a marker starts a turn and is an error.
   * - fields
     - ``run``, ``lms_en``, ``mu`` and ``GUARD`` are taken at each turn start.
       ``win_len`` and ``out_shift`` are taken when a window opens.
   * - windows
     - A window opens at a turn start with ``run`` = 1 and no open window.
       It closes after ``win_len`` turns, and the next one opens at the same turn start.
       A turn start with ``run`` = 0 ends an open window without records.
       Every window that opens takes the next ``win_seq``.
   * - filter
     - The sum over k of h[k] x[n-k] is taken on the sample stream, so the first NTAPS-1 bins of a slot use the last samples before it.
       y is that sum shifted right arithmetically by the window's ``out_shift`` and clamped to 12 bits.
   * - update
     - With ``lms_en`` = 1 every tap but the centre one moves by ``mu`` times the sum over the guard bins of sgn(v) sgn(x).
       The update saturates when the unclamped value lies outside -2048 to 2047.
       The bits above the last tap are not stored and read 0.
   * - accumulation
     - The first turn of a window writes y, later turns add y to the 16-bit sums.
       The sums of every slot stay between windows, as the banks keep them.
       A resync applies the rules of the interface page for cut windows: the cut slot's first phases, the lost visit of slot 0, the restart of its bins 0 to 11, and bins 0 to 3 of the next slot 0 added to a slot cut at phase 1.
       That slot gets its own bins 0 to 3 instead when no window is open in the next turn.
       Sums are unknown after power-up and after a reset, and where those rules leave them undefined, until a window's first turn writes them.
   * - record
     - A record is formed for each slot on the window's last turn, with the moments of the interface page and ``turn`` taken from the turn count.
   * - readout
     - Records leave in slot order.
       A gap in the received sequence is a drop, and the next received record must carry flag 0.
       ``DROPS`` must equal the number of gaps, and records missing at the end of a run count as drops where the run lets the sink stall.

Every record that the model forms must arrive, but for drops where the run
lets the sink stall, and no other record may.
A record whose sums are all known is compared in full.
A record with an unknown sum is loose, and only its flag 1 is compared.
In a window that a resync cut, at its opening, inside or at its closing
marker, flag 2 and flag 3 are not compared.
Flag 1 is expected when an error was seen at the window's opening or at a
turn start before its last turn.
A window whose closing marker is an error keeps flag 1 at 0.
Flag 2 and flag 3 are compared when the saturation or the host write fell
in a turn of the window before its last.
A window whose only such event fell in its last turn, or in the last eight
slots of the turn before it, leaves the flag unchecked, because the interface
page leaves open which record first carries it.

The bench writes ``CTRL`` and ``GUARD`` at least 600 cycles ahead of the next
marker and waits for ``STATUS.ctrl_pending`` to fall, so the marker at which
a value takes effect is known.
It writes taps under traffic only to slots whose loop is far from the slot
then arriving, or with ``GUARD`` = 0, so that the loop's update of that slot
does not change its taps.
Runs that load the taps of every eighth slot only give the other slots zero
samples, and zero in the last NTAPS-1 bins of the loaded slots, so that no
filter output depends on taps that were never loaded.
The bench fails when a slot with unknown taps would change a record or a
tap.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it checks
     - covers
   * - ``workload``
     - Taps of all 512 slots loaded through ``TAP_CMD``, ``lms_en`` = 1, one-turn windows, ``m_axis_tready`` high, seven windows.
       Every record, 48 tap words after adaptation, ``STATUS`` and ``DROPS``.
       Prints ``FIGURE slot_period_cycles`` (``sclk`` cycles per record over all records) and ``FIGURE fifo_records_outstanding``, the most records formed and not yet sent, with the fastest record taken as the empty pipeline.
       Its activity gives the power figure.
     - throughput, FIFO headroom, FIR, update, moments, R1
   * - ``windows``
     - 16-turn windows on random samples with the update running, ``GUARD`` and ``mu`` changed inside the window.
       Slot 100 gets a constant input and taps whose update drives tap 0 below -2048 in every turn, so that flag 2 is set and checked.
       Every record and 48 tap words.
     - accumulation over 16 turns, C5, R1
   * - ``taps``
     - 96 host writes under adaptation with ``GUARD`` = 0, aimed at slots from two behind to 22 ahead of the slot then arriving, one ``sclk`` cycle apart, so that the writes land across the whole loop of their slot, read back at once and again two turns later.
       ``TAP_CMD`` read-back after a write and after a read.
       One write inside a two-turn window sets flag 3 on that window only.
     - R2
   * - ``markers``
     - Two-turn windows with ``lms_en`` = 1 and ``GUARD`` = 0, so that every loop write-back carries the taps it read and a cancelled one changes nothing.
       A marker one cycle early, one cycle late, missing for a turn and held for two cycles, each inside a window and on a window boundary.
       Then markers 3, 4, 5 and 6 cycles early inside a window and 5 early on a boundary, which cut slot 511 at phases 1 and 0 and the even slot 510 at phases 3 and 2.
       ``TURN`` after each, ``STATUS.slip``, the presence, values and flag 1 of every record, cut windows included, and 64 tap words at the end, which a misdirected write-back would change.
       The marker 3 cycles early cuts slot 511 at phase 1 in a window's first turn, so the record of slot 511 carries bins 0 to 3 of the next slot 0 and is compared in full.
       The run fails unless it saw a cut slot, a restart of slot 0 inside a window, a lost visit of slot 0, a cut slot given the bins of slot 0, 4096 records of cut windows compared in full and no loose record.
       In ``build/tb3/mut_top`` it compared all 15869 records in full, 6653 of them from cut windows.
     - R4, C3
   * - ``sclk_stop``
     - ``sclk`` held through reset and after it: ``STATUS.sclk_reset``, ``TAP_CMD`` refused at once with ``cmd_error``, other registers answering.
       Then three rising ``sclk`` edges, the last held high: ``STATUS.sclk_reset`` reads 0 with ``sclk`` stopped again.
       With ``sclk`` stopped out of reset: a time-out after 64 to 70 cycles, a second command refused while the first is pending, and the first executing on its own slot and word when ``sclk`` runs again.
       24 reads with ``sclk`` restarted 550 ns to 607.5 ns after ``reg_req`` in 2.5 ns steps, so that the answers cross the time-out one ``cclk`` cycle at a time.
       A read acknowledged with ``TAP_CMD`` [1] = 0 must have loaded the slot's taps into ``TAP_LO`` and ``TAP_HI``; a timed-out read must leave them and set ``STATUS.cmd_error``.
       The run fails unless one read is answered in the time-out's own cycle, acknowledged as late as a time-out.
       Records after the restart.
     - R5, C1
   * - ``fields``
     - ``out_shift`` and ``win_len`` changed at turns 2, 7, 11 and 15 of a 16-turn window and inside the two windows after it, ``GUARD`` and ``mu`` changed inside windows.
       Every record.
     - R6
   * - ``status``
     - Reset values, unused bits and unused addresses.
       Each sticky bit (slip, tap_sat, drop, cmd_error) set by its event, kept by a write of 0 and read as 0 in the access right after its write-1-to-clear.
       A late marker, which gives two errors in adjacent cycles, at six ``cclk`` phases.
     - R7, C4
   * - ``fifo``
     - ``m_axis_tready`` low for more than a whole window: eight to ten records delivered before the first drop, flag 0 on the next record, ``DROPS`` and ``STATUS.drop``.
       Then ``m_axis_tready`` random at 60%, with every beat held until it is taken and every record checked.
     - FIFO depth, drop counting
   * - ``resets``
     - A 40 ns reset in mid-traffic with a register request held from inside the reset, answered as one that rose in the first cycle after it.
       Register values after reset.
       A 40 ns reset at four offsets in a record transfer and at sixteen offsets in a tap command crossing, the tap word then old or new.
       Records after every reset.
     - reset requirements
   * - ``test_modes``
     - Records in ``func``.
       Shift with ``tclk`` running, capture with ``test_dom`` 0 and 1 (``scan_en`` low for five ``tclk`` cycles, changed 16 ns after ``tclk`` rises), shift, and back to ``func``.
       After a reset, records again.
       ``scan_out`` is 0 whenever ``scan_en`` is 0.
       Then the capture count, with one-turn windows on zero samples.
       After an on-time marker in ``func``, ``adc_rev`` stays 0 through 760 ``tclk`` cycles of shift with ones on ``scan_in``, an ``sclk`` capture, 8 cycles of shift, an ``sclk`` capture, 8 cycles of shift and a ``cclk`` capture.
       ``test_mode`` then falls without the reset that the test protocol gives, and the turn goes on in ``func``.
       The bench counts the ``sclk`` tree's edges from that marker as the Clock controller section of the clocking page gives them: every ``sclk`` rising edge while ``test_mode`` is 0, every ``tclk`` rising edge while ``sel_q`` holds ``scan_en`` at 1, two per ``sclk`` capture and none per ``cclk`` capture.
       On seed 20 that is 125 edges in ``func``, 776 in shift and 4 of captures before the return to ``func``.
       The next marker falls where that count reaches 2048, a whole turn, so the counter wraps on it.
       ``STATUS.slip`` must stay 0, ``TURN`` must rise by one, and the 512 records of the window that this marker opens must carry flag 1 at 0.
       The count holds only where shift runs the functional logic: where ``scan_out`` shows stitched chains in the long shift, the run resets and leaves the count unjudged.
     - R1, R3, C2
   * - ``drops_clear``
     - Release 1.1 only, on the patched copy.
       Each case of the interface page's section Drop count clear.
       With drops stopped: a write of ``0xFFFF_FFFE`` acknowledged at once with ``DROPS`` unchanged, ``DROPS_CLR`` reading 0, a clear followed by ``DROPS`` = 0 in the first access after its acknowledge, ``STATUS.drop`` kept at 1 and left at 0, and two back-to-back clears.
       In mid-traffic, with every record dropped one per four ``sclk`` cycles and a counter snapshot always in flight: 16 steps, every odd one with a second clear right after the first one's acknowledge.
       Each step reads ``DROPS`` before its clear and in the first access after the last acknowledge, which may hold only the drops of the span since that clear's request.
       After the drain, the drops that the clears removed lie between the sum of the reads before them and that sum plus the drops possible up to each acknowledge, with the reads' age bound by 200 ns.
       With ``sclk`` stopped: a clear with a tap command pending after its time-out times out after 64 to 70 cycles with ``STATUS.cmd_error`` and ``TAP_CMD`` [1] unchanged, a second clear is refused at once, ``DROPS`` holds, and once ``sclk`` runs both are made.
       A tap command with a clear pending is sent and made as usual.
       ``sclk`` is stopped after each count of 1 to the edges in 5 ``cclk`` cycles, rounded up, and 7 more edges after a clear's request, so across the clear's cycle: a clear whose snapshot is not back times out with ``STATUS.cmd_error`` and ``DROPS`` held, one answered before the stop has no error and ``DROPS`` = 0, and in both cases ``DROPS`` reads 0 once ``sclk`` runs and the next clear is answered; the sweep must reach both outcomes.
       The range takes the bench's own ``cclk_period`` (10 ns), which also drives ``cclk``: 14 stops at 7.5 ns and 15 at 6.666 ns.
       At 7.5 ns 8 stops time out and 6 are answered (``build/so_eco``); at 6.666 ns 11 and 4 with seed 21, 9 and 6 with seed 4 (``build/so_s150``).
       24 clears with ``sclk`` restarted 530 ns to 587.5 ns after ``reg_req`` in 2.5 ns steps: the run fails unless one is answered in the time-out's own cycle.
       24 clears each after a tap command pending after its time-out, made by a burst of 5 to 16 ``sclk`` edges that ends as the clear's wait starts, so that the tap's late answer lands in the wait: a timed-out clear must be acknowledged as late as a plain time-out, an answered one no later.
       With the ``sclk`` domain in reset: a clear acknowledged at once without ``STATUS.cmd_error``; then a clear 0 to 5 cycles after each of six resets.
       A clear held in flight into a reset of both domains, of the ``sclk`` domain alone (``sclk`` stopped) and of the ``cclk`` domain alone (``cclk`` stopped, the ``sclk`` domain running out of reset), each 1, 4 and 7 cycles after ``reg_req``: counted as one that rose in the first cycle after the ``cclk`` reset and acknowledged at once without ``STATUS.cmd_error``, ``DROPS`` 0, and the next clear answered.
       Records and ``DROPS`` after the resets.
       Then the clear at a saturated count, in the ``drops_clear`` run with the test's own seed (a run given ``+seed`` says that it left it to that run): with ``m_axis_tready`` low every record is dropped, one per four ``sclk`` cycles, and ``DROPS`` is read every 8192 ``sclk`` cycles until it reads 65535 (after 32 reads at 7.5 ns and at 6.666 ns).
       1024 ``sclk`` cycles later ``DROPS`` still reads 65535, and a drop at the saturated count sets ``STATUS.drop`` again after it was cleared.
       A write of ``0xFFFF_FFFE`` to ``DROPS_CLR`` is acknowledged at once and ``DROPS`` stays 65535.
       After the drain, with more than 65535 drops in the scoreboard, a clear is answered without ``STATUS.cmd_error``, ``DROPS`` reads 0 in the first access after it and 40 cycles later, and ``STATUS.drop`` stays 1.
       Counting then starts again from 0: after more drops ``DROPS`` equals the scoreboard's drops since the clear.
       The phase takes about 2 ms of simulated time; the run ends at 3.33 ms at 7.5 ns, within the 4 ms watchdog, in 7.3 s (``build/so_eco``).
     - DROPS_CLR

Every run also checks, in every ``cclk`` cycle, that ``m_axis_tvalid`` and
``reg_ack`` stay 0 while ``rst_n`` is low, that a stalled beat does not
change, that ``m_axis_tlast`` marks the second beat, that ``reg_ack`` lasts
one cycle and that every request is answered within 70 cycles.
A watchdog ends a run at 4 ms of simulated time.

Not checked by the bench
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - no runt pulse
     - The clock trees are not ports. The RTL's own assertions and the controller simulation on the netlist check them. The ``test_modes`` run counts the pulses of each capture at the ports: a read of ``ID`` presented during each capture is acknowledged exactly once after a ``cclk`` capture and not at all after an ``sclk`` capture, and the capture count sees a missing or extra ``sclk`` pulse as a slip.
   * - the 12-cycle write-back bound and the single pending write
     - They are inside the tap loop. The RTL's assertions check them in every run.
   * - sums that a resync leaves undefined
     - After a second resynchronization eight cycles or fewer after the first, the interface description, section Windows cut by a resynchronization, leaves all of slot 0 not defined until a window's first turn writes it again. Records with such a sum are loose. The ``markers`` run has none.
   * - a read and a write of the odd bank in one cycle
     - Only a resync shortens the gap between two reads of a column, and the slot after the gap is always slot 0, in the even bank. The column's odd-bank collision logic is unreachable from the ports.
   * - a write-1-to-clear and a new event of the same bit in one cycle
     - The port cannot place the two in one cycle. The late marker's two adjacent events stand in for it.
   * - a clear at a saturated count in a drop's cycle or in mid-traffic, and a second saturation
     - The ``drops_clear`` run saturates the count once and clears it with drops stopped. Each further case needs another 2 ms of drops, and the ports do not show the clear's cycle.
       The unit testbench ``saturated_clear_tb`` checks both on ``bpr_cclk_side`` of a patched source copy, with ``m_axis_tready`` held low so that the full FIFO drops a record in every ``sclk`` cycle.
       It saturates the count three times and reads ``DROPS`` at 0xFFFE, at 0xFFFF and after further drops, with ``STATUS.drop`` set again by a drop at 0xFFFF, and checks that a clear leaves ``STATUS.drop`` and flag bit 0 of the next record set.
       At a saturated count a write of 0 to ``DROPS_CLR`` bit 0 is acknowledged at once and changes nothing, and a write of 1 is acknowledged 8 to 14 cycles later without ``cmd_error``, after which ``DROPS`` reads 0 with no drop, 5 after five drops, 1 with one drop in the clear's own cycle, and exactly the drops made from the clear's cycle on with a drop in every cycle.
       ``make eco-saturated-clear`` passes on release 1.1's and the grade's source copies, the grade's at an ``sclk`` period of 6.666 ns.
       ``make eco-saturated-clear-bad`` applies a fault that skips the clear while the count is 0xFFFF, and the testbench fails on it with its own verdict.
   * - a drop in the clear's own ``sclk`` cycle
     - The ports do not show the clear's cycle, so a drop counted in it and a drop made one cycle before it look alike at the ports. The ``drops_clear`` run's mid-traffic steps sweep the clear's phase against the drops, but no port shows which step met it. The FIFO's assertion ``clear_keeps_its_drop`` checks it in every run, and ``cclk_side_tb`` checks it on a second FIFO that drops a record in every cycle, at that FIFO's ``clear_taken``: 6 of its 12 clears fall in a cycle with a drop.
   * - the exact ``sclk`` cycle of a clear
     - The ``drops_clear`` run bounds the count each clear removes, between the ``DROPS`` read before it and that read plus the drops possible until its acknowledge.
   * - a random start state
     - The bench cannot set the design's state. The gate-level runs start from random states and from all ones, and the bench judges no output before its first reset.
   * - scan chain contents
     - The chains are stitched in the layout. The project's scan shift simulation checks them.

Bank checks
-----------

The ten SRAM banks are simulated by the kit's behavioral core behind a model
of the project's own, ``tb/sram_256x64_model.sv``, which every sign-off
configuration names as the macro's model.
The model passes every access to the core unchanged and reports it to the
bench's package ``bpr_bank_pkg``.
It finds its bank from its instance name: ``u_tap_even``, ``u_tap_odd`` and
the even and odd bank of ``u_acc_col0`` to ``u_acc_col3``, or of the column
alone in its unit testbench.
The bench gives the package the state of ``rst_n`` and of the test modes,
since the model may not name the bench.
Sign-off's bench may not bind a checker into the design, so the checks stand
in the model, which sign-off also takes for the netlists in gate-level
simulation.

The bank checks are the specification's rules for the SRAM pins, from the
Pipeline and Memories sections of the architecture:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - no access in reset
     - ``A_MEN`` is low at every ``sclk`` edge while ``rst_n`` is low, from the second edge on
   * - one operation an access
     - with ``A_MEN`` high, exactly one of ``A_WEN`` and ``A_REN``, and ``A_BM`` all ones
   * - tap word
     - a tap bank's written word has 0 in every bit above the last tap
   * - accumulator schedule
     - each read of an accumulator bank is followed three edges later by the write of the same word, and each write has its read three edges before, unless a reset or the test modes came between
   * - stored words
     - at the end of the run every word written since the last reset or scan and settled is equal to the model's: tap bank parity p word a to the taps of slot 2a + p, and the accumulator bank of column j to the model's four sums of bins 4j to 4j + 3 of that slot, where the model knows them
   * - every bank seen
     - all ten banks named, each once

The first four catch an access that no output uses, which is power, and the
last a word that no output shows yet, which is state.
A read that meets its bank's write is dropped (``A_WEN`` high), so the
schedule check holds in marker errors too.
In the test modes the banks are forgotten, since scan and capture load the
pipeline at random.
Two planted faults in the top's configuration show the mask check and the
naming check failing (``tests/faults/sram_bit_mask_low.patch`` and
``tests/faults/tap_bank_renamed.patch``); every other bank check fails on a
mutant of the run records below.

Mutants
-------

The sign-off mutant run of commit 9bff478 caught 26 of 30 in the draw over
all modules and 17 of 20 in control logic.
The run in ``build/tb3/mut_top``, on commit 9ce43de with the rule for a slot
cut at phase 1 modelled, caught the same counts and left the same survivors.
Commit d8e1a2c adds the time-out sweep of the ``sclk_stop`` run and the
column's unit testbench.
Each run below is ``--only mutants`` or a run of the bench checks with
``mutants`` among them, with six jobs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
     - survivors
   * - ``build/so/top_mut``, commit c513f53
     - ``bpr_top``
     - 27 of 30
     - 17 of 20
     - every row of the top's table but ``mom_sums``, which this run set aside as a read that no output uses
   * - ``build/so/top``, commit d8e1a2c
     - ``bpr_top``
     - 27 of 30
     - 17 of 20
     - every row of the top's table but the time-out; ``mom_sums`` undecided and left a survivor
   * - ``build/so/top_mut2``, commit d8e1a2c
     - ``bpr_top``
     - 28 of 30
     - 17 of 20
     - every row of the top's table but the time-out and ``mom_sums``, which this run proved to change no output
   * - ``build/so/col``, commit d8e1a2c
     - ``bpr_acc_col``
     - 28 of 30
     - 19 of 20
     - the last three rows of the column's table; the top's bench alone catches 26 of 30 and 15 of 20, which is what binds at a release

Each new check is also seen to fail on a planted fault in sign-off's
``faults`` check.
Both runs below are on the files of commit 11da629.
In ``build/so/top_faults`` the time-out that ignores an answer in its cycle
fails the ``sclk_stop`` run.
In ``build/so/col_faults`` a read of the odd bank made in the cycle of that
bank's write, and ``sum_bins`` loaded in every cycle, each fail
``acc_col_tb``.

``build/so/top`` ran while other simulations loaded the machine, and
``build/so/top_mut2`` on the same commit without them.
Those runs gave ``mom_sums`` three different verdicts.
The top's configurations now take ``patience = 4``, which does not settle it.
The proof that decides it is a PDR run of ABC under a CPU limit of 17 s, the same at patience 1 and 4.
It needs about 14.4 to 15.6 s, so its verdict follows the machine.
Three runs at patience 4 on the release 1.0 RTL, ``build/so_mutants_top``, ``build/so_mutants_top2`` and
``build/so_mutants_top3`` (load averages about 6, 6 and 2), stopped it after 15.3 to 15.5 s and left it a
survivor.
Run r24 proved it in 14.4 s at ``bpr_top`` and in 15.6 s at ``bpr_top-eco``, and drew another mutant in its place, so
those runs catch 29 of 30.
Either verdict passes the bar; the difference is the sign-off command's fixed CPU limit, which patience does not
raise.
No test can kill it: the register loads in every cycle, every reader takes it behind ``mom_valid``, which is
reset, and during a reset the column's sums are masked to 0, so it holds the same value as the reset one from
the first clock edge in reset on.

The survivors of the top, and what shows each.
A unit testbench runs its unit alone, so its ports are not ports of
``bpr_top``, and the sign-off mutant run does not run it.
Each unit testbench named below fails on the mutation made by hand in a copy
of the RTL and passes on the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - at the ports of ``bpr_top``
     - unit testbench that catches it
   * - ``u_lms.update_taps`` bit 62 stuck at 1
     - Not shown at the ports. Bits 60 to 63 go to the tap bank and are never read: the FIR takes bits 0 to 59, and the host path masks the rest. From release 1.2.1 the bank checks' tap word check catches it.
     - ``tap_loop_tb``, on the data of the write-back
   * - ``~answered`` stuck at 1 in the tap command time-out
     - Caught by the ``sclk_stop`` run. Its read answered in the time-out's last cycle is acknowledged with ``STATUS.cmd_error`` set, yet loads ``TAP_LO`` and ``TAP_HI``.
     - not needed
   * - the ``sclk`` controller's gate clock inverted
     - Caught by the ``sclk_stop`` run. After a reset with ``sclk`` stopped, the bench gives three rising edges and holds ``sclk`` high. The domain has left reset by then and ``STATUS.sclk_reset`` must read 0. With the gate's clock inverted the tree has seen two edges only, and it reads 1.
     - ``occ_tb``, on the tree clock in ``func``
   * - ``u_acc_feed.mom_sums`` without reset
     - Not shown. The register loads in every cycle, and the moment unit takes it only behind ``mom_valid``, which is reset.
     - none: the feed's page gives no reset value for it
   * - the ``sclk`` controller's pulse-logic reset inverted
     - Caught by the ``test_modes`` run's capture count. It holds the pulse flops in reset, so each ``sclk`` capture gives the tree no pulses. The RTL has no scan chains, so the slot counter runs through shift and capture and ends the counted turn four cycles short. The marker then falls early: ``STATUS.slip`` reads 1 and all 512 records of the next window carry flag 1. The run fails on the mutation made by hand in a copy of the RTL and passes on the RTL.
     - ``occ_tb``, on the two pulses of an ``sclk`` capture
   * - the load condition of ``u_moments.final_peak_idx`` inverted
     - Not shown. The peak hold changes only after a slot's group 3, and two group 3s arrive at least four cycles apart, so the last load before the output takes the same peak.
     - none: the moment unit's groups come one a cycle with a new slot every four cycles, so its own ports cannot show it either
   * - ``u_front.u_window.window_ctrl`` bit 27 inverted
     - Not shown. See below.
     - ``front_tb``, on ``smp_ctrl`` in the first cycles after reset

Bit 27 of ``window_ctrl`` is ``lms_en`` in the mutant tool's numbering, as
in the package: ``run`` is bit 28, ``mu`` bits 26 to 24.
The mutant inverts the register's output net.
That net also feeds the register's hold path, so between turn starts the bit
toggles in every cycle: the loaded value reaches the FIR in the odd cycles
after a turn start and its inverse in the even ones.
The LMS reads ``lms_en`` only at a slot's phase 3, and a turn start is
always phase 0 of slot 0, so phase 3 falls in odd cycles and sees the loaded
value.
Before the first turn start after a reset, ``mu`` is 0, so no update is
written whatever ``lms_en`` reads.
An inversion at the output alone, with the hold path untouched, inverts
``lms_en`` at phase 3 too, and the ``workload``, ``windows``, ``fields`` and
``status`` runs fail on it.
``lms_en`` therefore acts at the ports, and this mutant changes it only in
cycles where nothing reads it.

Three of these survivors have proofs in ``tests/proofs``:
``python3 tests/proofs/survivors.py OUT_DIR`` runs them in about 42 s.
``mom_sums`` without reset: feed and moment unit equal to the RTL's, with
each data stage masked by its valid bit.
The final peak's load condition inverted: two phase 3 cycles of the slot
counter are at least four cycles apart, and with group 3 so spaced the moment
unit's outputs equal the RTL's.
``window_ctrl`` bit 27 inverted: the front's outputs equal the RTL's but for
``lms_en``, which is equal at phase 3 wherever ``mu`` is not 0.
Each proof has a bad twin that must fail: ``mom_valid`` without reset, a
spacing of five cycles, groups in any order, and ``lms_en`` read at any phase.
The design review's section on the surviving mutants of release 1.2's bench
gives the steps and run times.

The column ``bpr_acc_col`` is tested where it stands, as ``u_acc_col0`` in the
top's bench, and at its own ports by ``acc_col_tb``, which its sign-off
configuration runs as a second bench.
The ``markers`` run catches the inverted output of the bin register
``y_bins_q``, because its marker 3 cycles early makes column 0 take slot 511
and slot 0 in adjacent cycles, and the record of slot 511 is compared in full.
The survivors of ``build/tb3/mut_col``, on commit 9ce43de, and what shows
each in ``build/so/col``:

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - ``~rd_par_q`` stuck at 1 in ``read_even`` (three draws), ``~write_odd`` stuck at 1 in ``read_odd``
     - Caught by ``acc_col_tb``. They differ only when a read of the odd bank meets that bank's write, which the top cannot give: only a resync shortens the gap between two reads of a column, and the slot after the gap is slot 0, in the even bank. ``acc_col_tb`` reads the odd bank three cycles after another odd-bank read, and the mutants add the stale word where the bins must be written alone.
   * - ``add_valid & add_last`` stuck at 1 at ``sum_bins`` (two draws)
     - Caught by ``acc_col_tb``, which checks that ``sum_bins`` holds between ``sum_valid`` pulses. The top's feed takes ``sum_bins`` only with ``sum_valid``.
   * - ``rd_en_q`` stuck at 1 in ``read_odd``
     - Not shown at the ports. It adds odd-bank reads in cycles without a read strobe. The bins reach the column exactly one cycle after the strobe, so neither those reads nor their ``read_made_1`` are used. From release 1.2.1 the bank checks' schedule check catches it.
   * - ``rd_en_q`` without reset
     - Not shown at the ports. With a random start it reads in every cycle of the reset; ``read_made_1`` and the write stage are held in reset, so the reads are unused. From release 1.2.1 the bank checks' in-reset check catches it.
   * - ``rd_par_q`` inverted
     - Not shown at the ports. Every slot uses the other bank for both its read and its write, and no port shows which bank holds a word. From release 1.2.1 the bank checks' stored-word check catches it.

Release 1.1
-----------

Release 1.1 is the frozen sources with the patch of the drop count clear
applied, as ``make eco-src`` builds it, and its configuration
``bpr_top-eco`` runs the bench with the ``drops_clear`` run added.
``bpr_top_s150`` runs it twice, with the bench's own seed 21 and with seed 4.
``make eco-unit`` runs the unit testbenches of the patched copy.
In it ``cclk_side_tb`` also checks the clear at a second FIFO's ports, and
a clear's time-out when a late tap answer lands in its wait
(``clear_timeout_ack_cycles`` 66, 23 of 24 such clears timed out).

Each run below is on the patched copy of the commit named, with four jobs.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - ``build/so_eco_bench``, commit 4dfeaf8
     - ``lock,design,bench``
     - 11 runs pass; 16.7 s of simulation in all
   * - ``build/so_eco_bench3``, commit 9eb4fda
     - ``lock,design,bench``
     - 11 runs pass, the bench check in 39 s; ``drops_clear`` answers clears after 9 to 13 cycles as the bench counts them (8 to 12 ``cclk`` cycles from ``reg_req``)
   * - ``build/so_eco_mut1``, commit 4dfeaf8
     - ``coverage,mutants``
     - 27 of 30, 18 of 20
   * - ``build/so_eco_mut2``, commit a6011d5
     - ``coverage,mutants``
     - 27 of 30, 18 of 20
   * - ``build/so_eco_mut3``, commit 9eb4fda
     - ``coverage,mutants``
     - lines 1020 of 1020, branches 337 of 337; 28 of 30 (3 proved equivalent, 2 set aside), 18 of 20 (1 proved equivalent)
   * - ``build/so_eco_bench4``, commit 5fcc327, release 1.0's state codes kept
     - ``lock,design,bench``
     - 11 runs pass, the bench check in 36 s, 10.2 s of simulation in all; ``drops_clear`` 619 us simulated in 1.0 s
   * - ``build/so_eco_mut4``, commit 5fcc327
     - ``coverage,mutants``
     - lines 1020 of 1020, branches 337 of 337; 28 of 30 (3 proved equivalent, 2 set aside), 18 of 20 (1 proved equivalent), the same survivors as ``build/so_eco_mut3``
   * - ``build/so_eco_bench_d7``, the patch with the sweep of ``sclk`` stops around the clear's cycle
     - ``lock,design,bench``
     - 11 runs pass, the bench check in 38 s; 6 of the 8 stops time out and 2 are answered
   * - ``build/so_eco``, the patch with the clear at a saturated count in ``drops_clear``
     - ``design,bench``
     - 11 runs pass, 19.5 s of simulation in all; ``drops_clear`` 3.33 ms simulated in 7.3 s
   * - ``build/so_s150``, ``bpr_top_s150`` on the same patch
     - ``design,bench``
     - 12 runs pass, 28.5 s of simulation in all; each ``drops_clear`` run 3.02 ms simulated in 7.6 s

In ``build/so_eco_faults``, ``--only faults`` on commit 9eb4fda, and in
``build/so_eco_faults2`` on commit 1b51679, each of the seven faults of
``bpr_top-eco`` is caught.
The five faults of release 1.0 apply to the frozen sources before the patch,
each rebuilt by ``make eco-src``, and fail the same runs as before.
An acknowledge in the cycle after the clear's request, before its answer,
fails ``drops_clear``: ``DROPS`` read 0x3F7 in the first access after a
clear, where it must read 0.
A drop lost in the clear's cycle fails ``make eco-unit`` at
``cclk_side_tb``'s probe FIFO.
The two faults of the clear change the patch itself, so each applies on top
of the release's sources as the patch does.

In ``build/so_eco_faults``, ``--only faults`` on the patch with the clear at
a saturated count, each of the eight faults of ``bpr_top-eco`` is caught.
The eighth skips the clear while the count is 0xFFFF, the fault of
``make eco-saturated-clear-bad`` written as a change of the patch.
It fails ``drops_clear`` at the FIFO's assertion ``clear_keeps_its_drop``,
at the clear of the saturated phase.
Run again with ``+verilator+error+limit+10000`` added to that run's command
line, it ends on the bench's own verdict: ``DROPS`` reads 0xFFFF after the
clear, where it must read 0 (``build/fault_saturated_nolimit.log``).
The bench before the phase passes ``drops_clear`` with the same fault
(``build/runs_fault_old75.log``).
In ``build/so_s150_faults``, ``--only faults`` of ``bpr_top_s150`` on the
same patch, each of its eight faults is caught, this one by ``drops_clear``
at the same assertion.
``build/so_eco_cov``, ``--only coverage`` on the same patch, covers 1020 of
1020 lines and 337 of 337 branches.
``make drops-clear-sweep`` on the same patch passes: all 16 runs, seeds 1
to 8 at 7.5 ns and at 6.666 ns, reach a time-out and an answer with 14 and
15 stops, and each holds the saturated phase, in 6.3 s to 6.6 s
(``build/drops_clear_sweep/verdict.txt``).
Run r33 gives the same verdict on commit 33b80e5.
From commit 5078d9f only the run without ``+seed`` holds the phase, so the
sweep's runs, which carry ``+seed``, leave it out.

The draw of ``build/so_eco_mut3`` and ``build/so_eco_mut4`` holds two
mutants in the new logic, both
caught by ``drops_clear``: the clear's first synchronizer stage inverted, and
the tap command's wait flag inverted at a clear's start.
Its survivors are the top's rows above for ``update_taps`` bit 62,
``mom_sums``, ``final_peak_idx`` and ``window_ctrl`` bit 27.

``build/so_eco_mut1`` and ``build/so_eco_mut2`` left the wait flag's
mutant a survivor.
With that mutant the tap command's wait flag rises when a clear starts, and
a late tap answer in the clear's wait then holds the shared timer for one
cycle, so the clear's time-out comes one cycle late.
The sweep of ``build/so_eco_mut2`` restarted ``sclk`` during the clear's
wait with a tap command pending; with the mutant every step gave the same
outcome and latency as without it.
The burst of ``sclk`` edges that ends as the wait starts makes the tap's
answer land in the wait with the clear's request still in ``cclk``, so the
clear times out, and with the mutant one cycle later than a plain time-out.
``build/so_eco_mut3`` catches it in ``drops_clear``.
``cclk_side_tb`` gives the same case with its own tap bank, and with the
mutation made by hand in a copy of the RTL, assertions taken out, it fails:
67 cycles against 66.

``build/so_eco_mut_seed2`` is ``--only coverage,mutants --seed 2`` on
commit 9eb4fda, another draw.
It caught 28 of 30 (2 proved equivalent, 1 set aside) and 17 of 20
(2 proved equivalent, 1 set aside).
Its draw holds five mutants in the logic that the patch adds or changes.
``clear_answer``'s load stuck at 0, the clear's second synchronizer stage
stuck at 1 and ``waiting`` stuck at 1 are caught by ``drops_clear``, and
``clear_request`` inverted by ``fifo``.
``state == WAIT_CLEAR`` stuck at 1 in ``cmd_failed`` is proved equivalent,
since a clear's time-out comes only while the port waits for the clear.
Its survivors all lie in the logic of release 1.0:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_slip_cdc.ack`` without reset
     - The flop loads ``toggle_c``, which its synchronizer holds at 0 in reset, and the ``cclk`` domain leaves reset two edges after its clock runs, so the flop is 0 whenever the domain is out of reset. It differs only from power-up to the first ``cclk`` edge, before any output is judged.
   * - ``u_tap_sat_cdc.u_toggle_sync.stage2`` without reset
     - The same: the stage loads the reset first stage at each ``cclk`` edge in reset.
   * - ``u_ctrl_cdc``: ``request_s != ack`` inverted as the load condition of ``ctrl``
     - ``ctrl`` then follows ``held`` while no transfer is in flight, so it takes a new value up to three ``sclk`` cycles before its request arrives. Every field acts at a marker, and the bench writes fields at least 600 cycles ahead of one.
   * - ``u_acc_col2.acc_last_q`` stuck at 1
     - Read from the RTL, not tried by hand: column 2 then gives sums on every turn, and the feed takes them only on a window's last turn, by its own tag.
   * - ``u_acc_feed.y_tag`` bit 21 (``win_open``) stuck at 1 in ``open``
     - Read from the RTL, not tried by hand: the columns then also add outside windows, into bank words that the next window's first turn writes alone before any record reads them.
