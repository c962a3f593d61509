Narwhal-BPR specification
=========================

Narwhal-BPR is the longitudinal bunch-profile reconstructor of a beam-quality
monitor chip on IHP SG13G2.
It takes a 533 MS/s ADC stream as four 8-bit samples per ``sclk`` cycle,
inverse-filters each of the ring's 512 bunch slots with its own taps, adapts
those taps every turn by sign-sign LMS, adds the filtered bins of each slot
over a window of 1 to 16 turns, forms the slot's moments when the window
closes, and sends one two-beat record per slot on a 64-bit AXI4-Stream in the
``cclk`` domain.
The ports, registers and records are specified in the interface page.
This page gives the structure; the unit pages give each unit's timing.
The block has two grades, release 1.1 with ``sclk`` at 133.33 MHz, whose
figures the unit pages give, and the speed grade S150 at 150.02 MHz, which
the grade's page describes.
Release 1.3 gates the register clocks of the 133 MHz grade for less power in
acquisition, and its page and the load enables page describe it.
Release 1.4 puts spare cells into release 1.3's top, and release 1.4.1 makes
one register change on that base in metal and via layers only; their page
describes both.
Release 1.5 mends two defects of every earlier release, the record flags of a
window whose first turn is cut short and the bank words written at a reset,
and lays release 1.4.1's top out anew.
Release 1.5.1 mends two defects of release 1.5, a record lost when
resynchronizations come close together and the banks' clock gate's enable,
and lays the top out anew; the last page describes both.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - holds
     - copies
   * - ``bpr_top``
     - ``bpr_top``
     - all logic but the accumulator columns, the two tap banks
     - 1
   * - ``bpr_acc_col``
     - ``bpr_acc_col``
     - one accumulator column: its even and odd bank and their read-modify-write
     - 4 (``u_acc_col0`` to ``u_acc_col3``)

``bpr_acc_col`` is hardened once and placed four times.
Column j holds bins 4j to 4j+3 of every slot, works in phase j of each slot,
and idles in the other three.
Every input and output of the column is a flop at its boundary, so the top
and the column each own whole cycles of the paths between them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - clock
     - function
   * - front
     - ``bpr_front``
     - ``sclk``
     - ADC capture on the falling edge, slot and turn counter, marker check, window sequence, sample pipeline
   * - tap loop
     - ``bpr_tap_ctrl``, ``bpr_fir``, ``bpr_lms``, ``u_tap_even``, ``u_tap_odd``
     - ``sclk``
     - tap banks, FIR, sign-sign LMS and write-back, host tap access
   * - accumulation
     - ``bpr_acc_feed``, ``bpr_acc_col``
     - ``sclk``
     - per-slot sums over the window in the accumulator banks
   * - moments and records
     - ``bpr_moments``, ``bpr_record``
     - ``sclk``
     - charge, moments, peak and width; the two-beat record and its flags
   * - readout
     - ``bpr_async_fifo``, ``bpr_axis_out``
     - ``sclk`` to ``cclk``
     - eight-record FIFO with drop counting; AXI4-Stream with a skid register
   * - registers
     - ``bpr_reg_port`` and the crossing units
     - ``cclk``
     - register file, control and tap command crossings, sticky status
   * - clocks and resets
     - ``bpr_occ``, ``bpr_reset_sync``
     - all
     - clock controllers of both domains, reset synchronizers

Data flow
---------

Samples are taken on the falling edge of the ``sclk`` tree at the south-west
corner and retimed to the rising edge beside it.
The marker is checked there, and the slot counter names each cycle's samples.
The counter runs two cycles ahead of the FIR input, so the tap bank of the
slot's parity is read at edge R while its first samples are still on their
way, and taps and samples meet in the FIR's input register at edge R+2.
The FIR gives four bins a cycle three cycles later.
The LMS takes the signs of the unshifted sums and of the samples, and writes
the slot's new taps at edge R+9, within the 12-cycle bound.
The bins of phase j go to column j, which reads its bank one cycle ahead and
writes the sums three edges after the read.
On a window's last turn the columns hand their sums to the moment unit, four
bins a cycle, and one record per slot goes to the FIFO every four cycles.

The unit pages follow.

.. include:: spec/clocking.rst
.. include:: spec/front.rst
.. include:: spec/tap_loop.rst
.. include:: spec/accumulator.rst
.. include:: spec/crossings.rst
.. include:: spec/readout.rst
.. include:: spec/constraints.rst
.. include:: spec/floorplan.rst
.. include:: spec/verification.rst
.. include:: spec/netlist_tests.rst
.. include:: spec/measurements.rst
.. include:: spec/select_timing.rst
.. include:: spec/grade_s150.rst
.. include:: spec/release_1_3.rst
.. include:: spec/load_enables.rst
.. include:: spec/release_1_4.rst
.. include:: spec/release_1_5.rst
