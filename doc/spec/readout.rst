Readout and register port
=========================

Records are formed in ``sclk``, pass through an eight-record asynchronous
FIFO and leave on ``m_axis_*`` in ``cclk``, two 64-bit beats each.
The host sets up the block and reads its state through the register port,
also on ``cclk``.
The crossings that feed the registers are described in the specification's
page Clock-domain crossings.

Record FIFO
-----------

The FIFO holds 8 records of 128 bits.
Beat 0 of a record is in bits [127:64], beat 1 in bits [63:0].
The storage is flops in ``sclk``, written at the write pointer.
Each side keeps a 4-bit binary pointer and its Gray code in flops.
Each Gray pointer crosses to the other side through four ``bpr_sync2``.
``cclk`` reads the entry at its read pointer straight from the ``sclk``
storage, and only while the synchronized write pointer shows that entry
written, so the entry has been still for at least two ``cclk`` edges.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - condition
   * - depth
     - 8 records
     -
   * - write rate
     - 1 record per 4 ``sclk`` cycles (30 ns)
     - 1-turn window, every slot
   * - read rate
     - 1 record per 2 ``cclk`` cycles (20 ns)
     - ``m_axis_tready`` high
   * - full to empty
     - 160 ns
     - ``m_axis_tready`` high, no writes

The read side is faster than the write side, so the FIFO only fills while
``m_axis_tready`` is low.
The stream output's two registers hold one more record, so with
``m_axis_tready`` low 9 records wait and the 10th is the first dropped.
The full flag is a register in ``sclk``, loaded each cycle by comparing the
next write pointer with the synchronized read pointer.
The read pointer reaches it late, so the FIFO may read full for up to four
``sclk`` cycles after a record has left, but never reads not full while it
is full.

A record that arrives while the FIFO is full is dropped.
The drop adds 1 to ``drop_count``, a 16-bit counter that stops at 65535 and
is cleared by the ``sclk`` reset and, from release 1.1, by a ``DROPS_CLR``
clear.
In the clear's cycle the counter loads 1 if a record is dropped in that
cycle and 0 otherwise.
The clear's request and answer are described in the specification's page
Clock-domain crossings, section Drop count clear.
It also sends one ``drop`` event to ``STATUS`` and sets a drop-pending flag.
The next record that is written carries flag bit 0 (``rec_data`` bit 100,
beat 0 bit 36), and the write clears the pending flag.

Each pointer returns to 0 only through its own domain's reset.
Both resets assert together from ``rst_n``, so the FIFO is empty after every
reset, with or without a running clock on either side.
When ``sclk`` is stopped and ``rst_n`` pulses, the write pointer and the
storage are cleared at once and stay so until ``sclk`` runs.
``cclk`` leaves reset with its read pointer at 0 and its synchronizers at 0,
so it sees the FIFO empty and sends nothing.
When ``cclk`` is stopped instead, the write side leaves reset, fills 8
entries and then drops and counts every further record until ``cclk`` runs.

Stream output
-------------

``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` come from an output
register.
A second register, the skid register, sits behind it.
``m_axis_tready`` arrives 5.0 ns after ``cclk`` and reaches only the output
register's load enable and the skid register's valid bit.
The skid register loads the sent beat whenever the output register is full,
and the output register takes the skid beat when there is one, so neither
data select depends on ``m_axis_tready``.
The FIFO side sends a beat whenever the skid register is empty, which is
known from flops alone, so no path runs from ``m_axis_tready`` to an
output or to the FIFO's read pointer.

.. list-table::
   :header-rows: 1

   * - output register
     - skid register
     - ``m_axis_tready``
     - next output register
     - next skid register
   * - empty
     - empty
     - any
     - new beat, if one is sent
     - empty
   * - full
     - empty
     - 0
     - unchanged
     - new beat, if one is sent
   * - full
     - empty
     - 1
     - new beat, if one is sent, else empty
     - empty
   * - full
     - full
     - 0
     - unchanged
     - unchanged
   * - full
     - full
     - 1
     - the skid beat
     - empty

Beat 0 of the record at the FIFO head is sent first, with ``m_axis_tlast``
= 0, then beat 1 with ``m_axis_tlast`` = 1, and the read pointer advances
with beat 1.
With ``m_axis_tready`` high the port carries one beat per ``cclk`` cycle.
While ``cclk`` is in reset both registers are empty and ``m_axis_tvalid``
is 0.

Register port
-------------

``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` arrive 4.5 ns after
``cclk`` and are registered at the port.
``reg_ack`` and ``reg_rdata`` come from flops.
``reg_rdata`` is loaded only by a read and holds its value until the next
read.
A request is taken in the cycle after the port registers it, and an
ordinary access is acknowledged in the cycle after that.
After an acknowledge the port waits to see ``reg_req`` low before it takes
another request, so a request held one cycle past its acknowledge is never
taken twice.
``TAP_CMD`` writes are acknowledged when the tap command is answered,
refused or timed out.
``DROPS_CLR`` writes with bit 0 at 1 are acknowledged when the clear is
answered, refused or timed out, or at once while ``STATUS.sclk_reset`` is 1.

The port's state machine has four states.
``IDLE`` takes a request.
``WAIT_CMD`` waits for a tap command's answer or time-out, and
``WAIT_CLEAR`` for a clear's answer or time-out.
``DONE`` waits for ``reg_req`` to fall.
A clear is sent when its write is taken, ``STATUS.sclk_reset`` is 0 and the
last clear has been answered (``clear_request`` equals ``clear_answer``).
A clear taken while the last one is unanswered is refused: it sets
``STATUS.cmd_error`` and leaves ``TAP_CMD`` [1] as it was.
A clear's time-out also sets ``STATUS.cmd_error`` and leaves ``TAP_CMD`` [1].

.. code-block:: text

   cycle          0    1    2    3    4    5    6
   reg_req        1    1    1    0    0    1    1
   request taken  .    x    .    .    .    .    x
   reg_ack        0    0    1    0    0    0    0
   reg_rdata      .    .    D    .    .    .    .

While ``cclk`` is in reset the input registers are cleared and ``reg_ack``
stays 0.
A request held through a reset counts as one that rose in the first ``cclk``
cycle after the reset ends, so an ordinary access is acknowledged at the
fourth rising ``cclk`` edge after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - access
     - ``reg_ack`` after ``reg_req`` rises
   * - any register but a ``TAP_CMD`` write
     - 2 ``cclk`` cycles
   * - ``TAP_CMD`` write, refused
     - 2 ``cclk`` cycles
   * - ``TAP_CMD`` write, answered
     - 5 ``cclk`` cycles and 4 ``sclk`` cycles, plus 4 to 6 ``sclk`` cycles from ``host_req`` to ``host_done``, more only in the cycles of a resynchronization
   * - ``TAP_CMD`` write, timed out
     - 66 ``cclk`` cycles
   * - ``DROPS_CLR`` write with bit 0 at 1, refused or with ``STATUS.sclk_reset`` at 1
     - 2 ``cclk`` cycles
   * - ``DROPS_CLR`` write with bit 0 at 1, answered
     - 8 to 14 ``cclk`` cycles with ``sclk`` running
   * - ``DROPS_CLR`` write with bit 0 at 1, timed out
     - 66 ``cclk`` cycles

The registers and their fields are listed in the interface description,
section Register port.
