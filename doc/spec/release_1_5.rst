Release 1.5
===========

Release 1.5 mends two defects that every earlier release carries, and lays the top out anew.
Its function is release 1.4.1's: release 1.3's clock gating, ``DROPS_CLR``, ``STATUS.addr_error`` and ``ID`` revision
0x03.
It keeps release 1.1's slot in the chip and pins, release 1.3's clocks and column, and release 1.4's spare cluster plan.
The figures on this page are from runs r57 and r58; run r59 gives them again from a clean checkout.

.. list-table:: The two defects, in releases 1.0 to 1.4.1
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

Levels and sources
------------------

.. list-table:: Levels of release 1.5
   :header-rows: 1

   * - configuration
     - name
     - module
     - what it is
   * - ``bpr_top_sp_fix``
     - ``bpr_top_sp-fix``
     - ``bpr_top``
     - release 1.4.1's logic with the two mends, laid out anew with release 1.4's spare clusters
   * - ``bpr_acc_col_lp``
     - ``bpr_acc_col_lp``
     - ``bpr_acc_col_lp``
     - release 1.3's column, its build unchanged

``bpr_top_sp-fix`` includes the locked limits of ``bpr_top_sp``: release 1.4's clocks, port budgets, layers, IR share,
outline, throughput and the power goal of at most 63.4 mW in the acquisition window.
It is pin-compatible with release 1.1, as releases 1.3 to 1.4.1 are.
The start of that check is release 1.1's routed DEF cut to its outline, rows and pins, committed with its generator.

The RTL is release 1.4.1's with one more patch of RTL and unit benches, ``fix/record_tags_and_bank_reset.patch``.
``make fix-src`` applies it after release 1.4.1's patch, in a copy.
The top bench is release 1.4.1's copy, unchanged.
The column's RTL is unchanged: the top gives it the banks' clock and the bank reset.

Record tags
-----------

The accumulator feed and the moment unit keep each slot start's tag in an entry of its own, in the order of the
starts (``bpr_tag_ring``).
An entry is written at the slot start and read when that start leaves the unit, a fixed delay later.

.. list-table:: Tag entries
   :header-rows: 1

   * - unit
     - delay
     - entries
     - starts that the delay holds at most
   * - ``bpr_acc_feed``
     - 4 cycles, phase 0 to column 0's sums
     - 2
     - 2: a slot cut to 1 to 3 cycles and the slot start that cuts it
   * - ``bpr_moments``
     - 8 cycles, group 0 to the output
     - 3
     - 3: the cut slot, the start that cuts it and the next, four cycles later

The entries cover every window whose records the interface defines.
A second resynchronization eight cycles or fewer after the first leaves all bins of slot 0 not defined until a window's
first turn writes them again (the interface page, Windows cut by a resynchronization).
Its third start within a delay overwrites an entry; reads and writes keep their order, so the next slot's tag is its
own.
Each entry has its own clock gate, so one entry loads a slot, as one register did before.

Bank reset and the banks' clock
-------------------------------

The two tap banks and the four columns run on the banks' clock, ``sclk`` through one clock gate
(``u_rst_bank.u_gate``).
Every flop that drives a bank pin takes the bank reset: the tap banks' read strobe, slot and resync in the slot
counter, the tap loop (``bpr_tap_ctrl``, ``bpr_lms``), the tap command's ``sclk`` side and the four columns.
The bank reset is the domain's reset taken through two ``sclk`` flops (``u_rst_bank``), so it clears those flops at
an ``sclk`` edge.

.. list-table:: A reset, edge by edge (E1 is the first ``sclk`` edge after ``rst_n`` falls)
   :header-rows: 1

   * - edge
     - the banks' clock
     - the bank pins
   * - E1
     - no edge: the gate's enable, the domain's reset, fell before it
     - the last access's values, held through the hold window of the banks' last edge
   * - E2
     - no edge
     - clear after E2, by the bank reset
   * - E3
     - no edge
     - at rest
   * - E4 on, until the domain leaves reset
     - edges: a third flop opens the gate once the bank reset has held for a cycle
     - at rest: no access
   * - two edges after the domain leaves reset
     - edges
     - the bank reset releases

A bank pin therefore moves only after an ``sclk`` edge, by paths that static timing times, and never while a bank
takes an edge, whenever ``rst_n`` falls.
Where ``rst_n`` falls within the gate's setup and hold window at E1, some 0.1 ns wide and up to 0.7 ns before the edge
at slow by the cell's Liberty, E1 may pass
or not; if it passes, it takes the last access, whose pins are still steady, whole.
So every bank word holds the last word written to it, and a tap command or write-back due at the reset is made whole
or not at all.
The banks' edges from E4 on keep an asynchronous reset that is low from power-up acting in simulation, which applies
it only at a clock edge.

The bank reset releases two ``sclk`` edges after the domain's reset, so the tap banks' first read after a reset is
two cycles later.
No port shows it: no window opens before the first marker, ``lms_en`` is 0 after a reset, and a tap command
reaches the ``sclk`` side at the earliest five ``sclk`` cycles after the domain leaves reset.
A domain whose clock is stopped stays in reset as before; the bank reset then asserts at the second edge after the clock
runs again, while the gate is still closed.
In ``shift`` and ``capture`` the gate is open and the bank reset released, as the domain's reset is.

Layout
------

The top is laid out by ``tools/fix.mk``: release 1.3's stages to the placed database (``bpr_top_fix_place``),
release 1.4's spare clusters (``flow/sp/spares.tcl``, 175 um tiles, 30% fill), then release 1.3's clock tree, route
and repair stages (``bpr_top_fix``).
Release 1.3's clock tree stage takes a clock gate or gate buffer that drives a macro's clock pin as no leaf, so the
banks' gate gets a tree to the tap banks and the columns.

Checks
------

.. list-table:: Release 1.5's own tests and checks
   :header-rows: 1

   * - test
     - what it shows
   * - ``short_first_turn_tb`` (``make fix-tests``)
     - flags 2 and 3 are 0 and flag 1 is 1 in every record of a window whose first turn is cut to 1, 2 and 3 cycles,
       after a tap write and after a clipped update in the window before; cut by 8 cycles, the control
   * - ``bank_reset_tb`` (``make fix-tests``)
     - no pin of any of the ten banks moves within 1.0 ns before or 1.4 ns after a bank edge, over 175 resets that
       sweep ``rst_n``'s fall from -2.0 ns to +2.0 ns around four ``sclk`` edges of each write phase and across the
       cycle
   * - ``bank_clock_tb`` (``make fix-tests``)
     - the bank reset and the banks' clock edge by edge, as the table above gives them, for falls of the domain's
       reset at 0.5 to 7.0 ns after an edge and resets of 4 to 8 edges; test mode and ``scan_en``
   * - ``make fix-tests-before``
     - ``short_first_turn_tb`` and ``bank_reset_tb`` fail on release 1.4.1's source, by the defects
   * - sign-off's faults of ``bpr_top_sp-fix``
     - a moment unit with one tag entry fails ``short_first_turn_tb``; the slot counter's bank outputs on the domain's
       reset fail ``bank_reset_tb``; a banks' clock that runs through the reset fails the bench's bank watch; a gate
       that stays closed through the whole reset fails ``bank_clock_tb``
   * - ``make fix-survivor-proofs``
     - two surviving mutants of the top change no output: ``mom_sums`` without reset (runs r57 and r58), with the tag
       rings' entries and pointers in the proofs' shared state, and bit 4 of ``moved`` at the comparison with
       ``TAP_MAX`` (run r57; sign-off proves it in run r58); each with a bad twin
   * - ``make fix-checks``
     - release 1.4's own checks of a spare base, on this layout
