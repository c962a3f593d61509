Front
=====

The front takes the ADC's four samples and revolution marker every ``sclk``
cycle, names each cycle by slot and phase, checks the marker against that
count, sequences the windows and hands the samples to the FIR with their tag
and control fields.
It issues the tap bank read of each slot two cycles before the slot's first
samples reach the FIR's input register.
All of it is ``bpr_front`` on ``sclk``, with ``bpr_slot_counter`` and
``bpr_window_seq`` inside.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - ``sclk`` tree
   * - ``rst_n``
     - in
     - 1
     - ``sclk`` domain reset
   * - ``adc_data``
     - in
     - 32
     - sample k in bits [8k+7:8k], k = 0 first
   * - ``adc_rev``
     - in
     - 1
     - revolution marker
   * - ``ctrl``
     - in
     - ``ctrl_t``
     - control fields as they reach ``sclk``, held between changes
   * - ``tap_read``
     - out
     - 1
     - read the taps of slot ``tap_read_slot`` at the edge that ends this cycle (R)
   * - ``tap_read_slot``
     - out
     - 9
     - slot of the read; bit 0 selects the bank, bits [8:1] the word
   * - ``smp_data``
     - out
     - 32
     - the four samples of the cycle named by ``smp_tag``
   * - ``smp_tag``
     - out
     - ``tag_t``
     - slot, phase, turn start, window state, turn and slip flag of ``smp_data``
   * - ``smp_ctrl``
     - out
     - ``ctrl_t``
     - control fields in force for ``smp_data``
   * - ``resync``
     - out
     - 1
     - a marker forced the counter; high with the ``tap_read`` of the new slot 0
   * - ``ev_slip``
     - out
     - 1
     - one pulse per revolution error
   * - ``turn_count``
     - out
     - 12
     - turn starts since reset, wrapping

Every output comes from a flop.

Capture and pipeline
--------------------

The ADC's outputs are stable from 3.4 ns to 8.0 ns after ``sclk`` rises at
the pin.
The capture flops take ``adc_data`` and ``adc_rev`` on the falling edge of the
``sclk`` tree, 3.75 ns plus the insertion delay after the pin's rising edge.
That edge falls inside the stable window for insertion delays of 0.3 ns to
4.1 ns.
The retime flops beside them move the samples to the rising edge.

The marker is decoded between the capture flops and the retime edge.
That half cycle carries only the marker's choice between the counter's next
value and slot 0 phase 0.
The counter, ``tap_read``, ``resync`` and ``ev_slip`` are loaded at the
retime edge, one cycle ahead of the align register.
The samples pass two more rising-edge registers before ``smp_data``, so a
slot's first samples are presented two cycles after its tap read, also when
the marker has just forced the counter.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - content
   * - falling edge before R-1
     - capture
     - ``adc_data``, ``adc_rev``
   * - R-1
     - retime
     - samples, ``cyc``, ``tap_read``, ``tap_read_slot``, ``resync``, ``ev_slip``, turn start
   * - R
     - align
     - samples, ``cyc``, turn start, revolution error; the tap bank reads
   * - R+1
     - ``smp``
     - ``smp_data``, ``smp_tag``, ``smp_ctrl``
   * - R+2
     - FIR input (tap loop)
     - samples and the slot's taps together

The samples pass four registers (capture, retime, align and ``smp``) before
the FIR's input register.
Phases 1 to 3 of a slot follow in the three cycles after phase 0.

Slot counter
------------

``cyc[10:0]`` = {slot[8:0], phase[1:0]} names the cycle in the retime stage.
It advances by one every cycle and wraps from slot 511 phase 3 to slot 0
phase 0.
A turn is 2048 cycles.
``tap_read`` is high in every cycle of phase 0, with ``tap_read_slot`` set
to the slot.
The counter runs from reset, so the tap banks are read before the first
marker too.

The marker is expected in the cycle where the counter wraps.
The first marker after reset locks the counter without an error: that cycle
becomes slot 0 phase 0.
Once locked, the counter follows these rules.

.. list-table::
   :header-rows: 1

   * - case
     - counter
     - ``resync``
     - ``ev_slip``
     - turn start
   * - marker where the counter wraps
     - wraps
     - 0
     - 0
     - yes
   * - marker in any other cycle (early, late, doubled)
     - forced to slot 0 phase 0
     - 1
     - 1
     - yes
   * - no marker where the counter wraps (missing)
     - wraps (flywheel)
     - 0
     - 1
     - yes
   * - no marker elsewhere
     - advances
     - 0
     - 0
     - no

Each revolution error gives exactly one ``ev_slip`` pulse.
A marker one cycle late gives two in adjacent cycles: the missing marker at
the wrap, then the forced counter one cycle later.
A marker held for two cycles gives one, at its second cycle.
A marker missing for a whole turn gives one, and the next marker on time
gives none.
A marker before the lock forces the counter and raises ``resync`` but not
``ev_slip``.
Before the lock there is no turn start, so no turn is counted and no window
opens.

``resync`` is high in the cycle of the forced slot 0's ``tap_read``.
The tap loop cancels every write-back in flight on it.
A turn start after the lock is a marker or a wrap, so every revolution error
falls on a turn start.
A late or doubled marker starts a turn that is one cycle long.

Turn counter and window sequence
--------------------------------

The turn counter counts turn starts from reset and wraps at 12 bits.
The first turn after the lock is turn 1.
``turn_count`` and ``smp_tag.turn`` are the same register.

The window sequencer acts at each turn start, as the turn's first cycle
enters the ``smp`` register.
It samples ``ctrl.run`` there.

- A window opens when ``run`` is 1 and no window is open or the open window
  had its last turn in the turn that just ended.
  It takes ``win_len`` = ``win_len_m1`` + 1 and ``out_shift`` from ``ctrl``,
  and adds one to the window number ``win_seq``, which wraps at 6 bits.
  The first window after reset is number 0.
- A window that is not yet at its last turn goes on when ``run`` is 1, and
  its fields do not change.
- When ``run`` is 0, the window in progress ends without records and no
  window is open in the new turn.
  A window whose last turn has just ended was already recorded in that turn.
- ``run``, ``mu``, ``lms_en`` and ``guard`` are taken from ``ctrl`` at every
  turn start.

``acc_first`` is 1 in the window's first turn, and ``acc_last`` in its last
turn, both only while ``win_open`` is 1.
With ``win_len`` = 1 both are 1 in every turn of the window.
A change of ``win_len_m1`` or ``out_shift`` in ``ctrl`` waits for the next
window to open.
Between turn starts every window field, the turn, the slip flag and
``smp_ctrl`` hold still, so each slot carries the fields of its own turn
through the pipeline.

Slip flag
---------

``smp_tag.slip`` marks the records of a window in which a revolution error
was seen before the record was formed, or at the marker that opened the
window.
Every error falls on a turn start, so the flag changes only there.
At the turn start that opens a window, the flag is set when that turn start
is an error and cleared otherwise.
At a turn start inside the window, an error sets it, and it stays set to the
window's end.
While no window is open the flag is 0.

Records are formed slot by slot in the window's last turn.
An error at the marker that closes a window comes after those records have
left, so it flags the next window instead.
The host therefore discards the window before a flagged one as well.

Reset
-----

The ``sclk`` domain reset clears every front register.
The counter is unlocked and restarts so that the first cycle after the reset
is slot 0 phase 0.
``smp_ctrl`` holds ``run``, ``lms_en`` and ``mu`` at 0 and ``guard`` at
0xC003 until the first turn start.
The turn count and the window state are 0, and the window
number is 63, so that the first window is number 0.

Verification
------------

The front's unit testbench (``front_tb``) drives the ADC with samples that
number their cycle and checks every output in every cycle against a model
of the rules above.
It runs markers on time, five cycles early, one cycle late, missing for a
turn and held for two cycles, and counts ``resync`` and ``ev_slip`` for
each.
It checks that every phase-0 sample set arrives two cycles after the tap
read of its slot, also after a resync.
It runs one-turn and sixteen-turn windows, changes ``win_len_m1``,
``out_shift`` and ``mu`` in the middle of a window, and sets ``run`` to 0
in the middle of a window, and checks each window's length, shift and slip
flag.
