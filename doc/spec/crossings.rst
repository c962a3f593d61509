Clock-domain crossings
======================

The ``sclk`` and ``cclk`` domains are asynchronous to each other.
Every signal that passes between them uses one of six schemes: the record
FIFO, the control crossing, the tap command crossing, the event crossing,
the counter crossing and, from release 1.1, the drop count clear.
Each scheme sends data that is held still while a synchronized qualifier
passes, so no multi-bit value is ever sampled while it changes.
Every synchronizer is a two-flop ``bpr_sync2`` clocked by the receiving
domain and reset by that domain's own reset.
The record FIFO is described in the specification's page Readout and
register port.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - synchronizers
   * - record FIFO
     - ``sclk`` to ``cclk``
     - Gray-coded pointers, storage in ``sclk``
     - 4 bits each way
   * - control fields
     - ``cclk`` to ``sclk``
     - held data, toggle request, toggle acknowledge
     - 1 each way
   * - tap command
     - both ways
     - held command, toggle request, held answer, toggle acknowledge
     - 1 each way
   * - sticky events
     - ``sclk`` to ``cclk``
     - toggle per event, toggle acknowledge
     - 1 each way, for each of slip, tap_sat and drop
   * - counters
     - ``sclk`` to ``cclk``
     - held snapshot, toggle request, toggle acknowledge
     - 1 each way
   * - drop count clear
     - both ways
     - toggle request; answer held in the counter snapshot
     - 1 from ``cclk`` to ``sclk``; the answer uses the counters' synchronizers
   * - ``sclk`` reset state
     - ``sclk`` to ``cclk``
     - level
     - 1

The held data of every scheme passes from a register of the sending domain
straight to a register of the receiving domain.
Those paths are bounded by a maximum delay of one receiving period, not
timed as ordinary paths, because the data is stable for at least two
receiving edges before the receiving register loads it.

Resets
------

Both domain resets come from ``rst_n``.
Each asserts asynchronously, so both sides of every crossing are cleared at
the same moment, even in a domain whose clock is stopped.
Each side releases on its own clock, and a domain whose clock is stopped
stays in reset until that clock runs.
After a reset every toggle and every acknowledge is 0 on both sides, so no
crossing starts with a transfer in flight.
A transfer that was in flight when the reset came is abandoned.
A tap command in flight may or may not have been made in its bank.

``sclk`` reset state
--------------------

A flag in ``sclk`` is cleared by the ``sclk`` reset and set by the first
``sclk`` edge after it.
It reaches ``cclk`` through one ``bpr_sync2`` that resets to 0.
``STATUS.sclk_reset`` is its inverse.
It therefore reads 1 while ``cclk`` is in reset, while ``sclk`` is in reset,
and until two ``cclk`` edges after ``sclk`` has run out of reset.

Control fields
--------------

``CTRL`` and ``GUARD`` are kept in ``cclk`` by the register port.
A write to either sets a pending flag.
When the pending flag is set and the previous transfer has been
acknowledged, ``cclk`` copies both registers into a held register, clears
the pending flag and flips the request toggle.
``sclk`` synchronizes the toggle.
When it differs from the ``sclk`` acknowledge toggle, ``sclk`` loads the held
register into its ``ctrl_t`` register and sets its acknowledge equal to the
synchronized request.
The acknowledge returns to ``cclk`` through one synchronizer.

A write made while a transfer is in flight only sets the pending flag
again, so the value that leaves next is the latest one.
Any number of writes therefore ends with ``sclk`` holding the last value
written.
With ``sclk`` stopped, the first write starts a transfer that waits, and
every later write is queued behind it.
When ``sclk`` runs again, it takes the first value, acknowledges it, and
then takes the latest.
``STATUS.ctrl_pending`` is 1 while the pending flag is set or a transfer is
unacknowledged.
The ``sclk`` register resets to the register port's reset values, so no
transfer is needed after a reset.
When each field takes effect in ``sclk`` is set by the front end, as the
architecture's section Pipeline gives it.

Tap command
-----------

A write to ``TAP_CMD`` is refused at once when ``STATUS.sclk_reset`` is 1
or an earlier command is still unanswered.
A refused command makes no access and is acknowledged with
``STATUS.cmd_error`` set and ``TAP_CMD`` [1] = 1.

Otherwise ``cclk`` copies the command (write or read, ``TAP_SLOT``,
``{TAP_HI, TAP_LO}``) into a held command register, flips the request
toggle and starts a 64-cycle timer.
The register access is not acknowledged yet.
``sclk`` synchronizes the toggle, and when it differs from the last request
taken it loads the command into its own register and raises ``host_req``
for one cycle.
``host_we``, ``host_slot`` and ``host_wdata`` stay unchanged until the
next command.
The tap loop answers with ``host_done`` once the bank access is made.
``sclk`` then loads ``host_rdata`` into a held answer register and flips its
acknowledge toggle, which returns to ``cclk`` through one synchronizer.
When ``cclk`` sees the answer before the timer ends, it loads ``TAP_LO``
and ``TAP_HI`` from the answer for a read command and acknowledges the
register access with ``TAP_CMD`` [1] = 0.

When the timer ends first (a stopped ``sclk``), the register access is
acknowledged with ``STATUS.cmd_error`` set and ``TAP_CMD`` [1] = 1.
The command stays frozen: its held register and its toggle keep their
values until ``sclk`` answers.
When ``sclk`` runs again the command is made on its own slot and word, not
on the contents of ``TAP_SLOT``, ``TAP_LO`` and ``TAP_HI`` at that time.
Every ``TAP_CMD`` written before that answer is refused.
The late answer of a read leaves ``TAP_LO`` and ``TAP_HI`` unchanged,
because the host may have written them for its next command since.

.. list-table::
   :header-rows: 1

   * - step
     - ``cclk`` cycles from ``reg_req``
   * - request registered at the port
     - 1
   * - command held, toggle flipped, timer started
     - 2
   * - last cycle of the 64-cycle wait, time-out seen
     - 65
   * - ``reg_ack``
     - 66

Every register access, ``TAP_CMD`` included, is therefore acknowledged
within 70 ``cclk`` cycles.

Sticky events
-------------

Each of ``ev_slip``, ``ev_tap_sat`` and ``ev_drop`` has its own crossing.
In ``sclk`` an event pulse sets a pending flag.
The toggle flips when the pending flag is set and the synchronized
acknowledge equals the toggle, so the previous flip has been seen by
``cclk``.
The flip clears the pending flag, unless another event arrives in the same
cycle.
``cclk`` synchronizes the toggle, and a difference from its acknowledge
register is one event.
That event sets the STATUS bit and copies the toggle into the
acknowledge, which returns to ``sclk`` through one synchronizer.

Events that come while a flip is in flight merge into one pending event,
which flips as soon as the acknowledge returns.
No event is lost, and the bit is set whatever the phase between the
clocks.
A write-1-to-clear acts at the write's ``reg_ack``, so the next access
reads the bit as 0 unless a new event has come.
An event in the same cycle as the clear leaves the bit set.

Counters
--------

``DROPS`` and ``TURN`` cross together as one 29-bit snapshot, with the
drop count clear's answer as its top bit.
In ``sclk``, whenever the synchronized acknowledge equals the request
toggle, the snapshot register loads ``{clear_taken, drop_count, turn_count}``
and the toggle flips.
``cclk`` synchronizes the toggle, loads ``DROPS``, ``TURN`` and the clear's
answer from the snapshot on each difference and returns the acknowledge.
The exchange repeats without pause, so the registers lag the ``sclk``
counts by one round trip, about 3 ``sclk`` and 3 ``cclk`` cycles.

Drop count clear
----------------

Release 1.1 adds this crossing for ``DROPS_CLR``.
A write of 1 to ``DROPS_CLR`` bit 0 is refused at once with
``STATUS.cmd_error`` set while an earlier clear is unanswered, and is
acknowledged at once without a clear while ``STATUS.sclk_reset`` is 1.
Otherwise the register port flips its ``clear_request`` toggle and starts
the tap command's 64-cycle timer.
In ``sclk`` the FIFO's write side synchronizes the toggle through one
``bpr_sync2``.
When the synchronized toggle differs from ``clear_taken``, that cycle is the
clear's cycle: ``drop_count`` loads 1 if a record is dropped in it and 0
otherwise, and ``clear_taken`` takes the toggle.
``clear_taken`` and ``drop_count`` change at the same edge, so every
snapshot holds either both from before the clear or both from after it.
The next snapshot carries the answer to ``cclk``, and the counter crossing
loads ``DROPS`` and ``clear_answer`` from it in one cycle.
The register port acknowledges in the cycle after ``clear_answer`` equals
``clear_request``, so a ``DROPS`` read taken after the acknowledge returns a
count from after the clear.
The snapshot in flight when the clear is made still carries the old answer,
so it can never end the wait.

.. list-table::
   :header-rows: 1

   * - step
     - ``cclk`` cycles from ``reg_req``
   * - request registered at the port
     - 1
   * - toggle flipped, timer started
     - 2
   * - clear made in ``sclk``
     - 2, then 3 ``sclk`` edges: two synchronizer stages and the clear's edge
   * - answer loaded with ``DROPS``
     - when the first snapshot taken after the clear's edge arrives
   * - ``reg_ack``, answered
     - 8 to 14 ``cclk`` cycles with ``sclk`` running
   * - ``reg_ack``, timed out
     - 66

With ``sclk`` running a clear is answered before its time-out, and every
access is still acknowledged within 70 ``cclk`` cycles.

Where ``sclk`` stops during a clear, the outcome depends on the edges it gave
after ``reg_req``.
The clear is made 2 ``cclk`` cycles and 3 ``sclk`` edges after the request.
Its answer leaves ``sclk`` with the next snapshot, at most one round trip of 3
``cclk`` cycles and 3 ``sclk`` edges later.
So ``sclk`` stopped after 1 edge gives a time-out, and ``sclk`` stopped after
the edges in 5 ``cclk`` cycles and 7 more (14 at 7.5 ns, 15 at 6.666 ns) gives
an answer.
The ``drops_clear`` run's ``sclk``-stop sweep spans these stops, from 1 edge to
14 edges at an ``sclk`` period of 7.5 ns and to 15 edges at 6.666 ns; in run
r31 the last stop that timed out came after at most 11 edges at either period.

The timer is the tap command's.
``bpr_tapcmd_cdc`` keeps one wait flag for each user, ``waiting`` for a tap
command and ``clear_waiting`` for a clear, each set by its own start and
ended only by its own answer or the time-out.
The register port takes one request at a time, so the two never wait
together, and a late tap answer can never end a clear's wait, nor a late
clear answer a tap command's.
After a time-out the clear stays pending: ``clear_request`` and
``clear_answer`` differ until ``sclk`` runs and answers.
A reset clears both toggles, ``clear_taken``, the snapshot and the count at
once, so a clear in flight is abandoned.
