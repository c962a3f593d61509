Accumulator, moments and records
================================

The accumulator adds the 16 filtered bins of each slot into 16-bit signed
sums over a window of 1 to 16 turns.
Four columns hold the sums, column j bins 4j to 4j+3 of every slot.
On the window's last turn the columns hand their sums to the moment unit,
which forms the slot's charge, moments, peak and width.
The record unit packs these with the slot's tag and the window's flags into
one two-beat record per slot for the FIFO.
All of it runs on ``sclk``.

Feed
----

``bpr_acc_feed`` sits in ``bpr_top`` between the FIR and the four columns.
A cycle of bins goes to column j when its tag has phase j and ``win_open``
set.
The read strobe is taken from ``y_tag_early`` and ``y_valid_early``, so it
reaches the column one cycle ahead of the bins.
``col_rd_addr``, ``col_rd_par``, ``col_y_bins``, ``col_acc_first`` and
``col_acc_last`` are shared by the four columns, and only the column whose
strobe is high takes them.
All feed outputs to the columns come from flops.

.. list-table::
   :header-rows: 1

   * - column port
     - feed source
     - meaning
   * - ``rd_en``
     - ``col_rd_en[j]``
     - read the slot's word in this cycle
   * - ``rd_addr[7:0]``
     - ``col_rd_addr``
     - word, slot bits [8:1]
   * - ``rd_par``
     - ``col_rd_par``
     - bank, slot bit 0 (1 is the odd bank)
   * - ``y_valid``
     - ``col_y_valid[j]``
     - the bins of this column, one cycle after ``rd_en``
   * - ``y_bins[47:0]``
     - ``col_y_bins``
     - bin 4j+i in bits [12i+11:12i]
   * - ``acc_first``, ``acc_last``
     - ``col_acc_first``, ``col_acc_last``
     - first and last turn of the window, with ``y_valid``
   * - ``sum_valid``
     - ``col_sum_valid[j]``
     - ``sum_bins`` holds the window's sums
   * - ``sum_bins[63:0]``
     - ``col_sum_bins[j]``
     - sum of bin 4j+i in bits [16i+15:16i]

The feed takes the sums of the column that shows ``sum_valid`` into its own
flops and passes them to the moment unit with the column number as the
group.
It holds the tag of the slot's phase 0 and passes it with group 0, four
cycles later.
Release 1.5.1 holds each slot start's tag in an entry of its own, four in
the feed and eight in the moment unit, one for each cycle of their delays,
since a marker held high gives a slot start in every cycle.
Release 1.5 holds two and three, so a third slot start within the moment
unit's delay overwrites a tag that still waits; releases 1.0 to 1.4.1 hold
one tag in the feed and two in the moment unit, and the next slot start
takes a cut slot's (the Release 1.5 page).
A slot start goes to the moment unit for every slot with ``win_open`` set,
on every turn, so that the record unit sees each window begin.

Column
------

``bpr_acc_col`` holds two ``bpr_sram_256x64``, ``u_acc_even`` and
``u_acc_odd``.
A slot's sums lie in word slot >> 1 of the bank of its parity, bin 4j+i in
bits [16i+15:16i].
Every input and output is a flop at the column's boundary, the scan ports
and ``clk`` and ``rst_n`` aside.
``scan_out`` is 0 until the chains are stitched.

The column's schedule, with t the edge that makes the read:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - t-1
     - ``rd_en``, ``rd_addr``, ``rd_par`` in the boundary flops
   * - t
     - bank read, with ``y_valid``, ``y_bins``, ``acc_first`` and ``acc_last`` in the boundary flops
   * - t+1
     - ``A_DOUT`` of both banks in flops at the pins
   * - t+2
     - sums in the write-data flops, and on the last turn also in ``sum_bins`` with ``sum_valid``
   * - t+3
     - write of the sums to the same word
   * - t+4
     - read of the next slot, in the other bank
   * - t+8
     - next read of this bank

The column works in one cycle of four, so a bank sees one slot every
8 cycles and its read and its write never meet.
``A_MEN`` is high only in the cycle of a read or a write.
The bins are 12-bit signed and the sums 16-bit signed.
16 turns of bins reach at most 16 x 2048 = 32768 in magnitude, which fits,
so the sums never wrap.

On a window's first turn (``acc_first``) the bins are written alone, and the
word read is ignored.
The banks hold no known value after power-up, and the first turn of the first
window overwrites every word that the window uses.
On the window's last turn (``acc_last``) the sums are written and also given
out on ``sum_bins`` with a one-cycle ``sum_valid``.
``sum_bins`` holds its value until the next ``sum_valid``.

A resynchronization of the slot counter can shorten a slot.
A read that falls in the cycle of the same bank's write is not made.
The write goes ahead, and the bins of the slot whose read was lost are
written alone, as on a first turn.
A slot that is read again within three cycles of its own read gets the word
before the first write lands, and loses that turn.
Both can only follow a marker error, and the records of that window carry
the slip flag.

The column's unit testbench (``acc_col_tb``) drives one column at its own
ports and checks ``sum_valid`` and ``sum_bins`` in every cycle against a
model of the schedule above, edge by edge.
It runs windows of one, two and three turns with slots alternating between
the banks, and drives the shared read and bin ports with other columns'
values in the idle cycles.
It runs a read that meets its bank's write in each bank, over words with
known sums, and a slot read again two cycles after its own read.
It checks that ``sum_bins`` holds between ``sum_valid`` pulses.
It ends on ``UNIT PASS`` and then ``BENCH PASS``, since the column's
sign-off runs it as a second bench beside the top's.

Moment unit
-----------

``bpr_moments`` takes the 16 sums of a slot as four groups of four, group g
holding bins 4g to 4g+3, one group a cycle, a new slot every 4 cycles.
With a_b the sum of bin b:

.. list-table::
   :header-rows: 1

   * - result
     - definition
     - width
   * - charge Q
     - sum of a_b over b = 0 to 15
     - 20-bit signed
   * - first moment M1
     - sum of b x a_b
     - 24-bit signed
   * - second moment M2
     - sum of b\ :sup:`2` x a_b
     - 28-bit signed
   * - peak p
     - the b of the largest a_b, the lowest such b on ties
     - 4-bit
   * - peak value
     - a_p
     - 16-bit signed
   * - width
     - last - first + 1 over the bins with 2 x a_b >= a_p, 0 when a_p <= 0
     - 5-bit

None of them can overflow.
The width compares 2 x a_b with a_p at 17 bits, with no rounding.
A slot whose sums are all equal and positive has width 16.
A slot whose largest sum is 0 or negative has width 0, so an empty slot with
a negative baseline gives 0.

The sums of each group pass through a four-stage delay line, which holds
them until the slot's peak is known.
The peak is tracked as the groups arrive, on a running maximum that a later
group replaces only when it is strictly larger, so the lowest bin wins ties.
Each group is compared with a_p as it leaves the delay line, and the first
and last bins found give the width in the final stage.
The moments are formed from the first stage of the delay line, in four
stages per group, with shifts and adds only:

#. P0 = a0 + a1 + a2 + a3, P1 = a1 + 2a2 + 3a3 and P2 = a1 + 4a2 + 9a3 over
   the group's own four sums.
#. g x P0, g\ :sup:`2` x P0 and g x P1, each selected by the group number g
   from four multiples, of which 3P0, 9P0 and 3P1 take one adder each.
#. The group's terms: P0 for Q, 4g x P0 + P1 for M1 and
   16g\ :sup:`2` x P0 + 8g x P1 + P2 for M2.
#. The running sums over the four groups, restarted by group 0.

.. list-table::
   :header-rows: 1

   * - cycle, from group 0 at the input
     - step
   * - 0 to 3
     - groups 0 to 3 at the input and the running peak, with a_p held at the end of cycle 3
   * - 1 to 4
     - P0, P1, P2 of groups 0 to 3
   * - 2 to 5
     - group scaling
   * - 3 to 6
     - group terms
   * - 4 to 7
     - running sums, and groups 0 to 3 compared with a_p
   * - 8
     - width, with the results and the tag in the output flops

The record unit registers the record one cycle later.
From the ``y_valid`` of a slot's phase 0 to its ``rec_valid`` is 15 cycles.

Records
-------

A record leaves for every slot on a window's last turn, one every 4 cycles.
``rec_valid`` is a one-cycle pulse and ``rec_data`` holds until the next one.
Beat 0 is in ``rec_data[127:64]`` and beat 1 in ``rec_data[63:0]``.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [63:55]
     - slot
   * - 0
     - [54:49]
     - ``win_seq``, the window's sequence number
   * - 0
     - [48:45]
     - peak bin
   * - 0
     - [44:40]
     - width
   * - 0
     - [39:36]
     - flags
   * - 0
     - [35:16]
     - charge Q
   * - 0
     - [15:0]
     - peak value
   * - 1
     - [63:40]
     - M1
   * - 1
     - [39:12]
     - M2
   * - 1
     - [11:0]
     - turn number of the window's last turn

.. list-table::
   :header-rows: 1

   * - flag bit
     - name
     - set when
   * - 0
     - ``FLAG_DROP``
     - a record was dropped since the last one written (set by the FIFO, 0 here)
   * - 1
     - ``FLAG_SLIP``
     - the slot's tag has ``slip`` set, which the front sets for a slip in the window or at its opening marker
   * - 2
     - ``FLAG_TAP_SAT``
     - an ``ev_tap_sat`` pulse came in the window
   * - 3
     - ``FLAG_HOST_WRITE``
     - an ``ev_host_write`` pulse came in the window

The two event flags collect the pulses from the window's first turn start,
as it reaches the record stage, until the record is built.
The first turn start is the slot start whose tag has ``turn_start`` and
``acc_first`` set.
An event in the cycle of that start counts for the new window.
