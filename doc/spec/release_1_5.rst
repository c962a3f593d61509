Releases 1.5 and 1.5.1
======================

Release 1.5 mends two defects that every earlier release carries, and lays the top out anew.
Release 1.5.1 mends two defects of release 1.5's mends, and lays the top out anew again; it is the hand-off.
Their function is release 1.4.1's: release 1.3's clock gating, ``DROPS_CLR``, ``STATUS.addr_error`` and ``ID``
revision 0x03, so ``ID`` does not tell releases 1.4.1, 1.5 and 1.5.1 apart.
They keep release 1.1's slot in the chip and pins, release 1.3's clocks and column, and release 1.4's spare cluster
plan with the tile rule below.
The figures on this page are from run r61.

.. list-table:: The two defects of releases 1.0 to 1.4.1, mended by release 1.5
   :header-rows: 1

   * - defect
     - what a user sees
     - cause
   * - record flags 2 and 3 of the window before
     - every record of a window whose first turn a resynchronization cuts to 1 to 3 ``sclk`` cycles carries flag 2
       or 3 of the window before
     - the slot tag travels from the accumulator feed to the record unit in single registers that each hold it for
       four cycles, so a slot start that follows within three cycles takes the register before the tag moves on;
       the cut slot's start reaches the record unit with the next tag, whose ``acc_first`` is 0, and opens no window
   * - a bank word written at a reset
     - ``rst_n`` falling within about 1.0 ns before or 1.4 ns after the ``sclk`` edge of a bank write (slow corner)
       leaves that word undefined: a tap or an accumulator word, the centre tap among them, which the loop never
       writes again
     - the flops that drive the banks' pins clear asynchronously on the domain's reset while the banks take their
       clock, so the pins move inside the macro's setup and hold window

.. list-table:: The two defects of release 1.5, mended by release 1.5.1
   :header-rows: 1

   * - defect
     - what a user sees
     - cause
   * - a record lost when resynchronizations come close together
     - when a resynchronization cuts slot s after p cycles and the next follows q cycles later with p + q at most 3
       (a marker held for two or three cycles that comes on time or early, or two markers two or three cycles apart),
       the closing window's record of slot s-1 does not come; in its place comes a record labelled slot 0 of a later
       window, before that window's last turn
     - the moment unit's tag ring has three entries for a delay of eight cycles and the feed's two for four; a marker
       held high gives a slot start in every cycle, so a start overwrites a tag that still waits
   * - the banks' clock gate's enable at a reset
     - where ``rst_n`` falls inside the gate latch's setup and hold window before an ``sclk`` edge, about 0.1 ns at
       slow, the edge reaches the banks late, while their pins change; the write-back or tap command at that edge,
       and its word, are not defined
     - the gate's enable is the domain's reset, which falls with ``rst_n`` at any time

Levels and sources
------------------

.. list-table:: Levels of release 1.5.1
   :header-rows: 1

   * - configuration
     - name
     - module
     - what it is
   * - ``bpr_top_sp_fix``
     - ``bpr_top_sp-fix``
     - ``bpr_top``
     - release 1.4.1's logic with the four mends, laid out anew with release 1.4's spare plan
   * - ``bpr_acc_col_lp``
     - ``bpr_acc_col_lp``
     - ``bpr_acc_col_lp``
     - release 1.3's column, its build unchanged

``bpr_top_sp-fix`` includes the locked limits of ``bpr_top_sp``: release 1.4's clocks, port budgets, layers, IR share,
outline, throughput and the power goal of at most 63.4 mW in the acquisition window.
It is pin-compatible with release 1.1, as releases 1.3 to 1.4.1 are.
The start of that check is release 1.1's routed DEF cut to its outline, rows and pins, committed with its generator.

The RTL is release 1.4.1's with release 1.5's patch of RTL and unit benches, ``fix/record_tags_and_bank_reset.patch``
(``make fix-src15``), and release 1.5.1's patch of RTL, ``fix/tag_ring_depth_and_gate_enable.patch`` (``make
fix-src``), each applied in a copy after the one before.
The top bench is release 1.4.1's copy with the locked bench's bank watch, which takes the first bank edge after a fall
of ``rst_n`` as the last access of the pipeline that the reset cuts.
The column's RTL is unchanged: the top gives it the banks' clock and the bank reset.

Record tags
-----------

The accumulator feed and the moment unit keep each slot start's tag in an entry of its own, in the order of the
starts (``bpr_tag_ring``).
An entry is written at the slot start and read when that start leaves the unit, a fixed delay later.
A marker held high resynchronizes the counter in every cycle, so a slot start can come in every cycle, and each ring
has as many entries as its delay has cycles.

.. list-table:: Tag entries of release 1.5.1
   :header-rows: 1

   * - unit
     - delay
     - entries
     - starts that the delay holds at most
   * - ``bpr_acc_feed``
     - 4 cycles, phase 0 to column 0's sums
     - 4
     - 4: one in each cycle
   * - ``bpr_moments``
     - 8 cycles, group 0 to the output
     - 8
     - 8: one in each cycle

A write in the cycle of a read fills the entry that the read empties, so no write reaches an entry that still waits,
whatever the markers.
A second resynchronization eight cycles or fewer after the first still leaves all bins of slot 0 not defined until a
window's first turn writes them again (the interface page, Windows cut by a resynchronization); its tags are right.
Each entry has its own clock gate, so one entry loads a slot, as one register did before.
Release 1.5 has 2 entries in the feed and 3 in the moment unit.

Bank reset and the banks' clock
-------------------------------

The two tap banks and the four columns run on the banks' clock, ``sclk`` through one clock gate
(``u_rst_bank.u_gate``).
Every flop that drives a bank pin takes the bank reset: the tap banks' read strobe, slot and resync in the slot
counter, the tap loop (``bpr_tap_ctrl``, ``bpr_lms``), the tap command's ``sclk`` side and the four columns.
The bank reset is the domain's reset taken through two ``sclk`` flops (``u_rst_bank``), so it clears those flops at
an ``sclk`` edge.

.. list-table:: A reset, edge by edge, in release 1.5.1 (E1 is the first ``sclk`` edge after ``rst_n`` falls)
   :header-rows: 1

   * - edge
     - the banks' clock
     - the bank pins
   * - E1
     - an edge: the gate's enable comes from the first flop (``stage1``), which falls only at E1
     - the last access that the pipeline set up before the reset, steady since the edge before, made whole
   * - E2
     - no edge: ``stage1`` is 0 and ``stage3`` still 1
     - clear after E2, by the bank reset
   * - E3
     - no edge
     - at rest
   * - E4 on, until the domain leaves reset
     - edges: ``stage3`` is 0, so the gate opens once the bank reset has held for a cycle
     - at rest: no access
   * - two edges after the domain leaves reset
     - edges
     - the bank reset releases

The gate's enable is ``test_mode | stage1 | ~stage3``: it moves only after ``sclk`` edges, so the gate's latch settles
in the low phase before each edge, whenever ``rst_n`` falls, and every bank edge is a whole ``sclk`` pulse.
A bank pin moves only after an ``sclk`` edge, by paths that static timing times, and never while a bank takes an
edge.
So every bank word holds the last word written to it, and a tap command or write-back due at the reset is made whole
or not at all.
In release 1.5 the enable is the domain's reset, ``rst_sync_n | ~stage3``: E1 reaches no bank, unless ``rst_n`` falls
inside the latch's window, where it may come late while the pins change.
The banks' edges from E4 on keep an asynchronous reset that is low from power-up acting in simulation, which applies
it only at a clock edge.

The bank reset releases two ``sclk`` edges after the domain's reset, so the tap banks' first read after a reset is
two cycles later.
No port shows it: no window opens before the first marker, ``lms_en`` is 0 after a reset, and a tap command
reaches the ``sclk`` side at the earliest five ``sclk`` cycles after the domain leaves reset.
A domain whose clock is stopped stays in reset as before. When the clock runs again, E1 makes the access that the
pins have held since the clock stopped, and the bank reset asserts at E2, while the gate is closed.
In ``shift`` and ``capture`` the gate is open and the bank reset released: ``test_mode`` holds both.

Layout
------

The top is laid out by ``tools/fix.mk``: release 1.3's stages to the placed database (``bpr_top_fix_place``),
release 1.4's spare clusters (``flow/sp/spares.tcl``, 175 um tiles, a cluster in every tile that its cells cover to
32% or more), then release 1.3's clock tree, route and repair stages (``bpr_top_fix``).
Release 1.4's 30% fill gives 34 clusters on release 1.5.1's placement, over the spare budget of 0.35 points of the
core; 32% gives 30 clusters, 0.318 points, five of them within 150 um of the register port.
The placed top starts at 54.58% without spares and 54.90% with them, over the floorplan check's band of 52% to 54%:
release 1.1's outline stays, and both misses stand in ``signoff/pending``.
Release 1.3's clock tree stage takes a clock gate or gate buffer that drives a macro's clock pin as no leaf, so the
banks' gate gets a tree to the tap banks and the columns.

Checks
------

.. list-table:: Release 1.5.1's own tests and checks
   :header-rows: 1

   * - test
     - what it shows
   * - ``short_first_turn_tb`` (``make fix-tests``)
     - flags 2 and 3 are 0 and flag 1 is 1 in every record of a window whose first turn is cut to 1, 2 and 3 cycles,
       after a tap write and after a clipped update in the window before; cut by 8 cycles, the control
   * - ``resync_records_tb`` (``make fix-tests``)
     - windows closed by a marker held for 2 or 3 cycles, on time or 1 to 3 cycles early, and by two markers 2 or 3
       cycles apart (``win_len`` 1), and by markers at M + 2046 and M + 2047 (``win_len`` 3): the record stream from
       the closing window's slot 0 to the end of the next window that sends records equals the list that the
       interface's rules give, slot, window, turn and flags, and each record's payload equals window N-1's for the
       same slot, but the later window's slot 0, whose sums are free, and the ``win_len`` 3 case's later window
   * - ``bank_reset_tb`` (``make fix-tests``)
     - no pin of any of the ten banks moves within 1.0 ns before or 1.4 ns after a bank edge, over 175 resets that
       sweep ``rst_n``'s fall from -2.0 ns to +2.0 ns around four ``sclk`` edges of each write phase and across the
       cycle
   * - ``bank_gate_tb`` (``make fix-tests``)
     - ``rst_n`` falls at 76 phases of the ``sclk`` cycle, 0.05 ns to 7.45 ns after an edge: the gate's enable moves
       only in the time step of a rising edge of the gate's clock, each bank clock edge is a whole pulse of it, and
       E1 reaches the banks, E2 and E3 do not, E4 and E5 do
   * - ``bank_clock_tb`` (``make fix-tests``)
     - the bank reset and the banks' clock edge by edge, as the table above gives them, for falls of the domain's
       reset at 0.5 to 7.0 ns after an edge and resets of 4 to 8 edges; test mode with the domain's reset low, and
       ``scan_en``
   * - ``tag_ring_tb`` (``make fix-tests``)
     - both rings at their depths and delays, over 40,000 cycles of starts in every cycle, every 2 or 3 cycles and
       every 4: each read gives the tag written its delay before, and every bit of every entry is read as 0 and as 1
   * - ``make fix-tests-before``
     - ``short_first_turn_tb`` and ``bank_reset_tb`` fail on release 1.4.1's source, by its defects
   * - ``make fix-tests-before-1-5``
     - ``resync_records_tb`` and ``bank_gate_tb`` fail on release 1.5's source, by its defects: a lost record in 6 of
       the 11 cases, and the gate's enable off a clock edge at all 76 phases
   * - sign-off's faults of ``bpr_top_sp-fix``
     - a moment unit with release 1.5's three tag entries fails ``resync_records_tb``; the slot counter's bank outputs
       on the domain's reset fail ``bank_reset_tb``; a banks' clock that runs through the reset fails the bench's bank
       watch; a gate that stays closed after E1 fails ``bank_clock_tb``; release 1.5's gate enable fails
       ``bank_gate_tb``; an inverted bit of the moment ring's fourth entry fails ``tag_ring_tb``
   * - ``make fix-survivor-proofs``
     - two surviving mutants of the top change no output: ``mom_sums`` without reset, with the tag rings' entries and
       pointers in the proofs' shared state, and bit 4 of ``moved`` at the comparison with ``TAP_MAX``; each with a bad
       twin
   * - ``make fix-checks``
     - release 1.4's own checks of a spare base, on this layout; the floorplan check with spares holds its miss to
       its row in ``signoff/pending``
   * - ``make fix-check-floorplan``, ``make fix-check-floorplan-pending-bad``
     - release 1.3's floorplan check on the placed top without spares, its miss held to its row; the rule fails on a
       missing row, a row with another figure and a row without a miss
