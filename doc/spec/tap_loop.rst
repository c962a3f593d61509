Tap loop
========

The tap loop filters every slot with its own taps and adapts those taps once a turn.
It runs on ``sclk`` and contains three units: ``bpr_tap_ctrl`` (tap banks, host access, write-back), ``bpr_fir`` (the filter) and ``bpr_lms`` (the sign-sign update).
The tap banks are ``u_tap_even`` and ``u_tap_odd`` in ``bpr_top``.
Word ``slot >> 1`` of the bank of the slot's parity holds the slot's taps, tap k in bits [12k+11:12k].
The loop never stalls and handles one slot every four cycles.

Schedule
--------

Edge R is the edge at which the bank of slot s samples the loop read.
The front raises ``tap_read`` in the cycle that ends at R.
Every figure below holds in mode ``func`` and in ``capture``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - R
     - Loop read of slot s in its bank.
   * - R+1
     - Read data in the flops at the bank's pins.
   * - R+2
     - FIR input register: taps of s and bins 0-3.
   * - R+3
     - Stage 1 of bins 0-3 (carry-save rows). Input register: bins 4-7.
   * - R+4
     - Stage 2 of bins 0-3 (full sums and their signs). Input register: bins 8-11.
   * - R+5
     - ``y`` of bins 0-3. Input register: bins 12-15. The LMS copies the taps of s.
   * - R+7
     - Stage 2 of bins 12-15.
   * - R+8
     - LMS update of s in the flops that drive the bank's data pins.
   * - R+9
     - Write-back of s lands in its bank.
   * - R+10
     - Deferred write-back lands, if a loop read took the bank at R+9.
   * - R+12
     - Bound: no write-back of s may land later.

The same bank is read again for slot s+2 at R+8, so the write-back at R+9 normally meets no loop read.
``FIR_LATENCY`` is 3 cycles from the input register to ``y``.
``y_tag_early`` and ``y_valid_early`` lead ``y_tag`` and ``y_valid`` by one cycle.
``y_valid`` is high from the fourth cycle after reset on, because the front delivers samples in every cycle.

Bank access
-----------

Each bank takes at most one access a cycle, given in this order of priority:

.. list-table::
   :header-rows: 1

   * - Priority
     - Access
     - Waits for
   * - 1
     - Loop read
     - Never.
   * - 2
     - Loop write-back
     - One cycle at most, after a loop read of the same bank.
   * - 3
     - Host read or write
     - The next cycle with no loop access to its bank.

A write-back that meets a loop read becomes the bank's pending write and lands one edge later.
Each bank holds one pending write.
A second conflict comes only with a resync, which cancels the write.
The update data stay in the LMS flops until R+12, so one set of data flops serves both banks.

The read data flops load ``A_DOUT`` in every cycle, with no logic between.
The banks hold their read data until the next read, so the flops follow the latest read.
A host access at edge H reaches ``host_done`` at edge H+2, with ``host_rdata`` for a read.
``host_rdata`` holds until the next host read.
``ev_host_write`` pulses with ``host_done`` of every host write.

In-flight slots and cancellation
--------------------------------

Slot s is in flight from its loop read at R until its write-back lands at R+9, or R+10 when deferred.
A shift register of ten stages records every loop read and its slot.
A write-back is made only when the stage of its read is still valid.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on write-backs
   * - Host write to slot s at edge H, R < H <= landing
     - The write-back of s is cancelled. The host's taps stand.
   * - Host write to slot s before R
     - The loop reads the host's taps and adapts them.
   * - Host write to slot s after the landing
     - The host's taps overwrite the update.
   * - ``resync`` high in the cycle that ends at edge E
     - Every write-back of a read made before E is cancelled, including one due at E.
   * - ``lms_en`` = 0 or ``mu`` = 0 for the slot
     - No write-back is made, so host writes are never overwritten.

Under adaptation the write-back of slot s-2 takes the bank at R+1, and the loop takes it at R+8 and R+9.
A host write that asks for the bank at those edges lands at R+2 or R+10.
A host read of an in-flight slot returns the taps that the bank holds at the host's edge.

Filter
------

Bin n of slot s is

  y[n] = sat12((sum over k = 0 .. NTAPS-1 of h_s[k] x[n-k]) >>> out_shift)

with h 12-bit signed and x 8-bit signed.
The sum is exact in 23 bits (``NTAPS`` = 5).
``sat12`` clips to -2048 and 2047.
``out_shift`` is the slot's own field from ``smp_ctrl``.

At a slot boundary, x[n-k] for n-k < 0 is one of the last NTAPS-1 samples that entered the input register before the slot.
These are the previous slot's samples in normal operation.
After a resync they are the samples that arrived just before the resynchronized slot 0, whatever slot they belonged to.

Each of the four bins of a cycle has NTAPS multipliers.
Stage 1 recodes each sample in radix-4 Booth digits, so every product gives four partial-product rows.
The ones of the negated rows fill free low bits of the next row, and the last digits' ones form one extra row.
A tree of 3:2 compressors reduces the 17 rows of a bin to two, which stage 1 registers.
Stage 2 adds the two rows.

Update
------

The update is sign-sign.
For every tap k but ``CENTER``:

  h_k <- sat12(h_k - mu * sum over n in G of sgn(y_n) sgn(x[n-k]))

Here ``y_n`` is the unshifted sum of stage 2, sgn(0) = 0, and G is the slot's guard mask (bit b for bin b).
The center tap is written back unchanged.
``mu``, ``lms_en`` and ``guard`` are the slot's own fields, which the front changes only at a turn start.
The LMS adds the correlation of the first three cycles of the slot in a running sum and completes the update from the fourth.
``ev_tap_sat`` pulses one cycle after a write-back lands whose update clipped any tap.
An update that is cancelled raises no event.

Assertions
----------

``bpr_tap_ctrl`` carries these concurrent assertions.

.. list-table::
   :header-rows: 1

   * - Name
     - Holds that
   * - ``one_access_even``, ``one_access_odd``
     - No bank gets two accesses in one cycle.
   * - ``one_pending_even``, ``one_pending_odd``
     - No new write-back arrives while the bank has a pending write.
   * - ``write_back_bound_even``, ``write_back_bound_odd``
     - Every write-back lands within 12 edges of a loop read of the same word.
   * - ``update_matches_read``
     - The LMS update belongs to the slot that was read nine edges before.

Unit test
---------

The unit testbench of the tap loop connects the three units to two tap banks and drives a front stream with random samples.
A reference model in the testbench computes every bin, every update and every bank write, edge by edge.
It checks ``y_bins`` and ``y_tag`` of every cycle, the data and landing edge of every write-back, host writes and reads, and the events.
It covers host writes landing at R+2 to R+7 and R+10 to R+12 with ``lms_en`` = 1, and markers early, late, doubled and on time.
It ends with a read-back of all 512 slots.
