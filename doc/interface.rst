Interface
=========

Narwhal-BPR takes four 8-bit ADC samples per ``sclk`` cycle, reconstructs the
profile of each of the ring's 512 bunch slots, and sends one two-beat record
per slot and window on a 64-bit AXI4-Stream in the ``cclk`` domain.
A host sets it up through a request and acknowledge register port on ``cclk``.
This page gives what is seen at the ports and in the registers.
The unit pages of the specification give the inside.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``sclk``
     - in
     - 1
     - \-
     - ADC sample clock, 133.33 MHz (7.5 ns), forwarded by the ADC
   * - ``adc_data``
     - in
     - 32
     - ``sclk``
     - four samples per cycle, sample k in bits [8k+7:8k], k = 0 first in time, two's complement
   * - ``adc_rev``
     - in
     - 1
     - ``sclk``
     - revolution marker, high in the cycle that carries bins 0-3 of slot 0
   * - ``cclk``
     - in
     - 1
     - \-
     - chip system clock, 100 MHz (10.0 ns), asynchronous to ``sclk``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of both domains, active low, asynchronous assert
   * - ``m_axis_tdata``
     - out
     - 64
     - ``cclk``
     - record beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``cclk``
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``cclk``
     - high on beat 1 of each record
   * - ``m_axis_tready``
     - in
     - 1
     - ``cclk``
     - sink ready
   * - ``reg_req``
     - in
     - 1
     - ``cclk``
     - register request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``cclk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - ``cclk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``cclk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cclk``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cclk``
     - read data, valid with ``reg_ack``
   * - ``tclk``
     - in
     - 1
     - \-
     - scan shift clock, 25 MHz (40.0 ns)
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``tclk``
     - 1 in shift
   * - ``test_dom``
     - in
     - 1
     - ``tclk``
     - domain of the next capture: 0 ``sclk``, 1 ``cclk``
   * - ``scan_in``
     - in
     - 8
     - ``tclk``
     - chain inputs; chains 0-6 in the ``sclk`` domain, chain 7 in ``cclk``
   * - ``scan_out``
     - out
     - 8
     - ``tclk``
     - chain outputs, ``scan_en`` AND the chain's tail, so 0 outside shift

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``sclk`` and ``cclk`` reach their domains unchanged
   * - ``shift``
     - 1
     - 1
     - both domains run on ``tclk``
   * - ``capture``
     - 1
     - 0
     - the domain named by ``test_dom`` gets exactly two functional pulses after ``scan_en`` falls; the other gets none

In ``shift`` and ``capture`` the domain resets are held released.
The test protocol gives one ``tclk`` cycle after each change of ``scan_en``,
and holds ``scan_en`` low for at least four ``tclk`` cycles in each capture.
``test_dom`` is set at least one ``tclk`` cycle before ``scan_en`` falls.
``test_mode`` changes only while ``scan_en`` is 0 and after one more
``tclk`` cycle, and ``rst_n`` stays high in ``shift`` and ``capture``.
``test_mode`` is not synchronized to the functional clocks, so a functional
pulse can be cut short when it changes.
The first shift after ``test_mode`` rises loads every scanned flop, and
``rst_n`` is pulsed after ``test_mode`` falls, so no such pulse matters.
Shift and capture leave the contents of the tap and accumulator banks
undefined, since the scanned flops drive the banks' pins.
After a return to ``func`` the host loads the taps again, and the
accumulators start over with the next window's first turn.

Resets
------

``rst_n`` clears both domains at once when it falls.
Each domain leaves reset two edges of its own clock after ``rst_n`` rises.
``rst_n`` must stay low for at least 40 ns, four ``cclk`` cycles.
A domain whose clock is stopped stays in reset until its clock runs.
The tap banks and accumulator banks keep their contents through a reset.
The taps in force after a reset are those last written.
The first ``sclk`` edge after ``rst_n`` falls reaches the banks and
makes the last access of the pipeline that the reset cuts, whole.
The second and third edges do not reach them, and from the fourth edge until
the ``sclk`` domain leaves reset they take edges with no access.
Their pins move only after ``sclk`` edges, and the clock gate's enable only
after ``sclk`` edges too, so a write-back or tap command due at the reset is
made whole or not at all.
Releases 1.0 to 1.4.1 do not hold a bank word written within about 1.0 ns
before or 1.4 ns after the fall of ``rst_n`` (slow corner): that word is
not defined.
In release 1.5 the banks' clock gate takes the fall of ``rst_n`` on its
enable without synchronization: a fall inside the gate's setup and hold
window before an ``sclk`` edge can make that edge reach the banks late, when
their pins are changing, and the word written then is not defined.

While ``cclk`` is in reset, ``reg_ack`` and ``m_axis_tvalid`` stay 0.
While ``sclk`` is in reset, the ADC inputs are ignored, and a ``TAP_CMD``
is acknowledged at once with ``STATUS.cmd_error`` set.
A reset of either side empties the record FIFO.
A request held through a reset counts as one that rose in the first ``cclk``
cycle after the reset ends, so an ordinary access is acknowledged at the
fourth rising ``cclk`` edge after ``rst_n`` rises.

ADC stream and slots
--------------------

A turn is 2048 ``sclk`` cycles: 512 slots of four cycles, 16 samples a slot.
Bins 0-3 of a slot arrive in its cycle 0 (phase 0), bins 12-15 in cycle 3.
``adc_rev`` is expected in phase 0 of slot 0.
The first marker after reset locks the slot counter without an error.
Before it, no turn starts and no window opens.
Each turn start (a marker, or the counter's wrap where a marker is missing)
adds one to the turn count, so the first turn after reset is turn 1.
After that, a marker in any other cycle resynchronizes the counter, so that
cycle becomes phase 0 of slot 0, and is a revolution error.
A missing marker is a revolution error, and the counter runs on.
A marker one cycle late therefore gives two errors (the missing one and the
resynchronizing one), and a marker held for two cycles gives one.
Each error sets ``STATUS.slip``.

Records are formed only while a window is open.
A window opens at a turn start when ``CTRL.run`` is 1, and lasts
``win_len`` turns.
Windows follow each other without a gap while ``run`` stays 1.
When ``run`` is 0 at a turn start, the window in progress ends without
records.

Windows cut by a resynchronization
----------------------------------

A resynchronizing marker ends the turn in progress early.
When the counter would have named its cycle phase p of slot s, the cut turn
holds slots 0 to s-1 whole and bins 0 to 4p-1 of slot s.
The cut turn counts as one of its window's turns.
The later bins of slot s and all bins of the slots after it get nothing
from it.
On a window's first turn they are not written either, so they keep what
their bank word holds, which is unknown after power-up, and the window's
later turns add to that.

Slot 0 of the next turn starts p cycles after slot s, and their
accumulator accesses meet in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - bins
     - outcome
   * - s = 0, p = 1 or 2 (a late or doubled marker)
     - 0 to 4p-1 of slot 0
     - the cut turn adds nothing to them
   * - s even, p = 3
     - 0 to 11 of slot 0
     - the next turn's bins are written alone, as on a window's first turn, so the window's earlier turns are lost in these bins
   * - s other than 0, p = 1
     - 0 to 3 of slot s
     - the cut turn adds bins 0 to 3 of the next turn's slot 0 to them in place of slot s's own bins, and writes slot 0's bins alone when the cut turn is the window's first
   * - a second resynchronization eight cycles or fewer after the first
     - all of slot 0
     - not defined until a window's first turn writes them again

These outcomes assume a window open in the turn after the resynchronization.
Without one, the bins of the first row are not defined until a window's
first turn writes them again, and slot s of the third row gets its own
bins 0 to 3.
In the third row, the accumulator takes bins 0 to 3 of slot s and of the
next slot 0 in adjacent cycles, and adds the later ones to both slots.
The next turn's slot 0 is the one that starts at the resynchronizing
marker, even when a second resynchronization cuts its turn short.

Records are formed on a window's last turn for the slots that the turn holds
whole, from the sums as the rules above leave them.
A window whose last turn is cut sends no records for slots s to 511, and a
window whose last turn is a single cycle sends none.
The flag table below gives flag 1 of these records.
Release 1.5 does not send the record of the last whole slot of such a
window, s-1, when a resynchronization cuts slot s after p cycles and the next
one follows q cycles later with p + q at most 3 (a marker held for two or three
cycles, or two markers two or three cycles apart): in its place comes a record
labelled slot 0 of a later window, with that window's flags, before that
window's last turn.

Processing
----------

Each slot s has NTAPS 12-bit signed taps h_s[k] (NTAPS = 5).
For each sample n of the slot, with the previous slot's last samples used
where n - k falls before the slot:

``y[n] = sat12((sum over k of h_s[k] * x[n-k]) >>> out_shift)``

``sat12`` clamps to [-2048, 2047]; ``>>>`` is an arithmetic shift.
Once per turn, when ``lms_en`` is 1, every tap but the centre one,
k = floor((NTAPS-1)/2), is updated by

``h_k = sat12(h_k - mu * sum over guard bins n of sgn(v[n]) * sgn(x[n-k]))``

where v[n] is the unshifted sum and sgn(0) = 0.
When ``lms_en`` is 0, no tap is written by the loop.
A tap that saturates sets ``STATUS.tap_sat`` and flags the window's records.

The 16 outputs of a slot are added into 16-bit signed sums over the window.
On the window's last turn a record is formed per slot from the 16 sums a_b:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - definition
   * - charge
     - 20, signed
     - Q = sum of a_b
   * - m1
     - 24, signed
     - sum of b * a_b
   * - m2
     - 28, signed
     - sum of b^2 * a_b
   * - peak
     - 4
     - p, the index of the largest a_b, the lowest index on ties
   * - peak_val
     - 16, signed
     - a_p
   * - width
     - 5
     - last - first + 1 over the bins b with 2 a_b >= a_p, exactly; 0 when a_p <= 0
   * - turn
     - 12
     - ``TURN`` during the window's last turn
   * - win_seq
     - 6
     - window number: the first window after reset is 0; wraps
   * - slot
     - 9
     - slot number

Record format
-------------

.. list-table::
   :header-rows: 1

   * - beat
     - ``m_axis_tdata``
     - ``m_axis_tlast``
   * - 0
     - {slot[8:0], win_seq[5:0], peak[3:0], width[4:0], flags[3:0], charge[19:0], peak_val[15:0]}
     - 0
   * - 1
     - {m1[23:0], m2[27:0], turn[11:0]}
     - 1

.. list-table::
   :header-rows: 1

   * - flag bit
     - set when
   * - 0
     - one or more records were dropped since the last record that was sent
   * - 1
     - a revolution error was seen in this window before the record was formed, or at the marker that opened the window
   * - 2
     - a tap saturated in this window
   * - 3
     - the host wrote taps in this window

Flags 2 and 3 cover the pulses from the window's first turn start on, so a
window whose first turn a resynchronization cuts to 1 to 3 cycles carries
none of the window before.
Releases 1.0 to 1.4.1 carry flags 2 and 3 of the window before into every
record of such a window.

A slip found at a window's closing marker can no longer flag that window's
records, which have already left.
It flags the next window, so the host discards the window before a window
flagged with bit 1 as well.

Records leave in slot order.
With a one-turn window the stream carries one record per four ``sclk``
cycles (30 ns), and the port takes one per two ``cclk`` cycles (20 ns)
while ``m_axis_tready`` is high.
The FIFO holds eight records, and the output register one more, so nine
records wait while ``m_axis_tready`` is low.
When all are taken, the next record is dropped, ``DROPS`` counts it, and the next
record that enters the FIFO carries flag bit 0.
``m_axis_tvalid`` and the beat stay unchanged until the beat is taken.

Register port
-------------

The host holds ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
until ``reg_ack``, a one-cycle pulse that carries ``reg_rdata`` for a read.
It drops ``reg_req`` in the cycle after the acknowledge.
Every request is acknowledged within 70 ``cclk`` cycles.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x00
     - ID
     - RO
     - [31:16] 0x4250, [15:8] revision 0x02 (0x03 in release 1.4.1), [3:0] NTAPS
   * - 0x04
     - CTRL
     - RW
     - [0] run (0), [1] lms_en (0), [4:2] mu (0), [11:8] win_len - 1 (0), [15:12] out_shift (0)
   * - 0x08
     - GUARD
     - RW
     - [15:0] guard bin mask, bit b for bin b (0xC003: bins 0, 1, 14, 15)
   * - 0x0C
     - STATUS
     - W1C, RO
     - [0] slip, [1] tap_sat, [2] drop, [3] cmd_error, all write 1 to clear; [4] sclk_reset, [5] ctrl_pending, read only; [6] addr_error (0) in release 1.4.1, write 1 to clear
   * - 0x10
     - DROPS
     - RO
     - [15:0] dropped records, saturating, cleared by reset and by ``DROPS_CLR``
   * - 0x14
     - TAP_SLOT
     - RW
     - [8:0] slot of the next tap command (0)
   * - 0x18
     - TAP_LO
     - RW
     - tap word bits [31:0] (0)
   * - 0x1C
     - TAP_HI
     - RW
     - tap word bits [63:32] (0)
   * - 0x20
     - TAP_CMD
     - WO, RO
     - write [0]: 1 writes {TAP_HI, TAP_LO} to slot TAP_SLOT, 0 reads slot TAP_SLOT into TAP_LO and TAP_HI; read [0] last command was a write (0), [1] last command failed (0)
   * - 0x24
     - TURN
     - RO
     - [11:0] turn starts since reset, wrapping
   * - 0x28
     - DROPS_CLR
     - WO
     - write [0]: 1 clears the drop count, 0 changes nothing; reads 0

Other addresses read 0, ignore writes and are acknowledged.
Release 1.4.1 also flags such an access in ``STATUS.addr_error`` (below).
Release 1.0 reads revision 0x01 in ``ID`` and has no ``DROPS_CLR``, so
0x28 reads 0 and ignores writes there.
Unused bits read 0.
The tap word holds tap k in bits [12k+11:12k].
``TAP_HI`` keeps all 32 bits as written; the bank stores bits [59:0], so a
read command loads 0 into ``TAP_HI`` [31:28].

``STATUS.sclk_reset`` is 1 while the ``sclk`` domain is in reset as seen from
``cclk``.
``STATUS.ctrl_pending`` is 1 while the last ``CTRL`` or ``GUARD`` value has
not reached ``sclk``.
``DROPS`` and ``TURN`` are copies made in ``sclk`` and refreshed by a
handshake, so they lag the ``sclk`` counts by a few cycles.

Accesses outside the register map
---------------------------------

Release 1.4.1 sets ``STATUS.addr_error`` (bit 6) when the port takes a
request, a read or a write, to an address that the register map does not list.
The listed addresses are 0x00 to 0x28 in steps of 4, and all 8 address bits
are compared, so 0x01, 0x29, 0x2C and 0xFC each set the bit.
The access itself is unchanged: a read gives 0, a write changes nothing, and
``reg_ack`` comes at the second rising ``cclk`` edge after ``reg_req`` rises,
as for every access that is not a tap command or a clear.
A request to a listed address leaves the bit as it is.
A write of 1 to ``STATUS`` bit 6 clears it, and a write of 0 there keeps it.
Writes of 1 to bits [3:0] clear only their own bits.
Reset clears it.
A clear and a new unlisted access never meet in one cycle, because each needs
a request of its own.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID`` revision
     - ``STATUS`` bit 6
   * - 1.0
     - 0x01
     - reads 0
   * - 1.1 to 1.4, and the grade S150
     - 0x02
     - reads 0
   * - 1.4.1
     - 0x03
     - ``addr_error``, write 1 to clear, reset 0

Control fields
--------------

``CTRL`` and ``GUARD`` take effect in ``sclk`` in the order written.
A write made while an earlier value is still crossing replaces it, so the
last value written always arrives.
``out_shift`` and ``win_len`` take effect when the next window opens.
``mu``, ``lms_en`` and ``GUARD`` take effect at the next turn start.
A change of ``run`` from 0 to 1 opens a window at the next turn start.

Tap commands
------------

A write to ``TAP_CMD`` starts a tap access with the slot in ``TAP_SLOT`` and
the word in ``TAP_HI`` and ``TAP_LO``.
Its ``reg_ack`` comes only after the access has been made in the bank.
A read command then leaves the word in ``TAP_LO`` and ``TAP_HI``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``sclk`` domain in reset
     - acknowledged at once, no access, ``cmd_error`` set, ``TAP_CMD`` [1] = 1
   * - no answer within 64 ``cclk`` cycles (``sclk`` stopped)
     - acknowledged with ``cmd_error`` set; the command stays pending and may still be made, on its own slot and word, when ``sclk`` runs again
   * - a read command answered after its time-out
     - ``TAP_LO`` and ``TAP_HI`` are left unchanged
   * - a command while an earlier one is still pending after a time-out
     - acknowledged at once, no access, ``cmd_error`` set
   * - host write to a slot whose loop update is in flight
     - the host's taps stand; the loop's update of that slot in that turn is dropped
   * - host write and a loop access in one cycle
     - the loop access goes first; the host access takes the next free cycle of the bank
   * - write-1-to-clear and a new event of the same STATUS bit in one cycle
     - the bit stays set

A write of taps sets flag bit 3 of the records of the window in which it is
made.

Drop count clear
----------------

The drop count is kept in ``sclk`` on the FIFO's write side, and ``DROPS``
is its copy in ``cclk``.
A write of 1 to ``DROPS_CLR`` bit 0 sends a clear to ``sclk`` by a toggle.
The count is set to 0 at one ``sclk`` edge, the clear's edge, which lies
between the request and its ``reg_ack``.
A drop in the clear's cycle is counted after the clear, so the count is 1.
The answer travels back in the first count snapshot taken at an edge after
the clear's edge, and the ``cclk`` copy of ``DROPS`` is loaded from that
snapshot in the same cycle as the answer arrives.
``reg_ack`` follows, 8 to 14 ``cclk`` cycles after the request with
``sclk`` running.
After a clear acknowledged without ``STATUS.cmd_error``, a ``DROPS`` read
counts only the drops made in or after the clear's cycle.
The clear shares the tap command's time-out timer of 64 ``cclk`` cycles.
Each answer is matched to its own request: a late answer of a tap command
never acknowledges a clear, and a late answer of a clear never acknowledges
a tap command.
``STATUS.drop`` and flag bit 0 of the records are not changed by a clear.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write with [0] = 0
     - acknowledged at once, nothing changes
   * - ``sclk`` domain in reset (``STATUS.sclk_reset`` = 1)
     - acknowledged at once, no ``cmd_error``, no clear sent; the count and its copy are 0
   * - no answer within 64 ``cclk`` cycles (``sclk`` stopped)
     - acknowledged with ``cmd_error`` set; the clear is made already or stays pending and is made when ``sclk`` runs again, and the ``cclk`` copy follows once ``sclk`` runs
   * - the answer in the time-out's own cycle
     - acknowledged without ``cmd_error``, nothing pending
   * - a clear while an earlier clear is still pending after its time-out
     - acknowledged at once with ``cmd_error`` set, no second clear sent
   * - a clear while a tap command is pending after its time-out
     - the clear is sent and times out as above if ``sclk`` is still stopped; when ``sclk`` runs again the order of the two in ``sclk`` is free, and the tap command's late answer acknowledges nothing and loads nothing
   * - a tap command while a clear is pending after its time-out
     - the tap command is sent as usual; the order of the two in ``sclk`` is free, and the clear's late answer acknowledges nothing
   * - back-to-back clears
     - each is sent after the previous acknowledge, and each clears the count
   * - a drop in the clear's ``sclk`` cycle
     - counted after the clear
   * - a clear at a saturated count of 65535
     - the count becomes 0, or 1 with a drop in the clear's cycle
   * - ``rst_n`` with a clear in flight
     - the clear is abandoned and the count is 0 after the reset; a ``reg_req`` still held is taken after the ``cclk`` reset ends, and while ``STATUS.sclk_reset`` reads 1 it is acknowledged at once without ``cmd_error``

``STATUS.sclk_reset`` reads 1 for at least two ``cclk`` cycles after every
reset, also where ``sclk`` has already left reset.
The count is still 0 then, because the first drop needs a locking marker and
a whole window, at least 2048 ``sclk`` cycles after ``sclk`` leaves reset.
A clear refused or timed out with ``cmd_error`` leaves ``TAP_CMD`` [1] as it
was.

``STATUS.cmd_error`` is sticky and shared with tap commands, so firmware
clears the drop count as follows:

#. Write 1 to ``STATUS.drop`` and ``STATUS.cmd_error`` to clear them.
#. Write 1 to ``DROPS_CLR``.
#. Read ``STATUS``; if ``cmd_error`` is 1, clear it and write
   ``DROPS_CLR`` again once ``sclk`` runs.

A drop after the clear's edge then sets ``STATUS.drop`` again.

Speed grade S150
----------------

The speed grade S150 has the ports, modes, resets, registers and records
that this page gives.
Its ``sclk`` is faster, and the rates that follow from ``sclk`` change with it.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - grade S150
   * - ``sclk`` period
     - 7.5 ns (133.33 MHz)
     - 6.666 ns (150.02 MHz)
   * - ``sclk`` high time at the pin
     - 2.976 ns to 5.259 ns, as signed off (below)
     - 3.000 ns to 3.667 ns (45% to 55%)
   * - ADC sample rate
     - 533 MS/s
     - 600 MS/s
   * - one turn, 2048 ``sclk`` cycles
     - 15.36 us
     - 13.65 us
   * - records with a one-turn window
     - one per 30 ns
     - one per 26.7 ns
   * - records taken by the port while ``m_axis_tready`` is high
     - one per 20 ns
     - one per 20 ns

The ADC timing at the pin stays as for release 1.1.
The data change no sooner than 0.5 ns and settle no later than 3.4 ns after
``sclk`` rises.
The register map, ``ID`` revision 0x02, the readout, register and scan port
budgets, ``cclk`` and ``tclk`` do not change.
Every request is acknowledged within 70 ``cclk`` cycles, and the time-out of
tap commands and clears stays 64 ``cclk`` cycles.
``TURN`` advances once per turn, every 13.65 us.

The grade needs an ``sclk`` high time of 3.000 ns to 3.667 ns at the pin
from the ADC.
The samples are taken on the falling edge, which comes 0.067 ns before the
3.4 ns settle at a 50% high time, so the capture's margin rests on the clock
tree and on the high time (specification, Speed grade S150, sections Duty
cycle of ``sclk`` and ADC capture).

Release 1.1 was signed off with the fall at 3.75 ns and no uncertainty for
the high time.
A high time H moves the fall, and the slack of every path between opposite
edges of ``sclk``, by H - 3.75 ns.
The worst slacks of run r24's sign-off on those paths, in ``func`` and
``capture``, give release 1.1's range:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - corner
     - slack at 3.75 ns
     - bound on H
   * - ``adc_data[22]`` into its capture flop
     - setup
     - fast
     - +0.774 ns
     - at least 2.976 ns
   * - ``adc_data[22]`` into its capture flop
     - setup
     - slow
     - +1.557 ns
     - at least 2.193 ns
   * - the ``sclk`` domain reset into the capture flops' clears
     - recovery
     - slow
     - +0.949 ns
     - at least 2.801 ns
   * - ``adc_data[18]`` into its capture flop
     - hold
     - slow
     - +2.414 ns
     - at most 6.164 ns
   * - ``adc_data[18]`` into its capture flop
     - hold
     - fast
     - +3.416 ns
     - at most 7.166 ns
   * - the capture flop of ``adc_rev`` into the slot counter
     - setup
     - slow
     - +1.509 ns
     - at most 5.259 ns

Release 1.1 therefore takes a high time of 2.976 ns to 5.259 ns, 39.7% to
70.1% of its 7.5 ns period.
The ADC ports alone allow up to 6.164 ns.
The half cycle from the ``adc_rev`` capture flop into the slot counter sets
the upper bound.
