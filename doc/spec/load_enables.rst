Load enables and clock gates
============================

Release 1.3 lowers the power of the 133 MHz grade in acquisition by gating
the clocks of ``sclk`` registers that load once a slot or less.
Its levels are ``bpr_top_lp`` and ``bpr_acc_col_lp``.
Their RTL is release 1.1's with the column module renamed
``bpr_acc_col_lp`` and one patch, ``lp/load_enables.patch``, applied to the
copy (``make lp-src``).
The patch adds no stage and moves no latency.
It changes no crossing's scheme and no stage of the tap loop.
Every port of both levels keeps its value in every cycle where the
specification defines it.
A column's ``y_bins`` inputs are defined with its ``y_valid`` only, and the
held bins words change them only then (run r45).

A register that loads every cycle but is read only under a valid takes that
valid as its enable.
A register that has an enable keeps it.
The column holds enables only, and synthesis infers its clock gates.
The top instantiates one clock gate per enable group, since synthesis infers
none behind the clock controllers.
``cclk`` registers stay free in this release, since ``cclk``'s skew in
``shift`` is 0.530 ns of 0.6 ns at slow in release 1.1.

The load rates below are in ``sclk`` cycles and hold in acquisition with a
1-turn window, a record every 4 cycles, no drops and no host access.

Column
------

Column j works in phase j of each slot, one ``sclk`` cycle in four, and
reads each bank once in 8 cycles.
344 of its 350 flops load under an enable.
The two groups marked existing had their enables in release 1.1.

.. list-table:: Column registers under an enable
   :header-rows: 1

   * - registers
     - bits
     - enable
     - loads in acquisition
   * - ``rd_addr_q``, ``rd_par_q``
     - 9
     - ``rd_en``, the port
     - 1 in 4 cycles
   * - ``y_bins_q`` (existing), ``acc_first_q``, ``acc_last_q``
     - 50
     - ``y_valid``, the port
     - 1 in 4 cycles
   * - ``read_addr_1``, ``read_par_1``
     - 9
     - ``rd_en_q``
     - 1 in 4 cycles
   * - ``even_word``
     - 64
     - ``read_made_1 & ~read_par_1``, an even bank read at the edge before
     - 1 in 8 cycles
   * - ``odd_word``
     - 64
     - ``read_made_1 & read_par_1``, an odd bank read at the edge before
     - 1 in 8 cycles
   * - ``add_alone``, ``add_last``, ``add_par``, ``add_addr``
     - 11
     - ``y_valid_q``
     - 1 in 4 cycles
   * - ``write_par``, ``write_addr``, ``write_data``
     - 73
     - ``add_valid``
     - 1 in 4 cycles
   * - ``sum_bins`` (existing)
     - 64
     - ``add_valid & add_last``
     - 1 in 4 cycles, 1 in 4N for an N-turn window

The enables from ``rd_en`` and ``y_valid`` come from the column's input
pins.
Each reaches the column 5.0 ns into the 7.5 ns cycle by the partition
budget, as ``y_valid`` already did for ``y_bins_q`` in release 1.1.
Every other enable comes from a flop.
Every input and output of the column is still a flop at its boundary.
The write address and the bank's data input hold between writes, which
changes only the bank pins while ``A_MEN`` is low.

Top
---

Each gate is ``bpr_clock_gate_test``, which holds one kit cell
``sg13g2_slgcp_1``.
Its ``GATE`` pin takes the group's enable or the domain reset, and its
``SCE`` pin takes ``scan_en``.
Every gate is therefore open in ``shift``, and every flop shifts.
In ``capture`` each gate follows its enable, since ``test_mode`` holds the
domain reset released.
In ``func`` each gate is also open while the ``sclk`` domain is in reset.
A simulator clears a flop with an asynchronous reset only at the reset's
falling edge, and the domain reset can be low from the start, so the flops
behind a closed gate would keep their start values.
The gate's clock pin takes the ``sclk`` tree after the controller, and every
enable comes from flops of the same domain.

39 gates hold 2,204 flops.

.. list-table:: Top registers behind a gate
   :header-rows: 1

   * - module
     - registers
     - bits
     - gates
     - enable
     - loads in acquisition
   * - ``bpr_async_fifo``
     - ``storage`` entry i
     - 8 x 128
     - 8, one an entry
     - the write of entry i (``write_en`` at ``write_ptr`` i)
     - 1 in 32 cycles
   * - ``bpr_async_fifo``
     - ``write_ptr``, ``write_gray``
     - 8
     - 1
     - ``write_en``
     - 1 in 4 cycles
   * - ``bpr_async_fifo``
     - ``drop_pending``, ``drop_count``, ``ev_drop``, ``clear_taken``
     - 19
     - 1
     - a drop, a clear, ``ev_drop`` set, or the write that takes a pending drop
     - none
   * - ``bpr_record``
     - ``rec_data``
     - 128
     - 1
     - ``mom_valid``
     - 1 in 4 cycles
   * - ``bpr_moments``
     - ``peak_val_hold``, ``peak_idx_hold``
     - 20
     - 1
     - group 3 at the input
     - 1 in 4 cycles
   * - ``bpr_moments``
     - ``final_peak_val``, ``final_peak_idx``
     - 20
     - 1
     - group 3 leaving the delay line
     - 1 in 4 cycles
   * - ``bpr_moments``
     - ``tag_first``
     - 34
     - 1
     - ``in_start``
     - 1 in 4 cycles
   * - ``bpr_moments``
     - ``tag_second``
     - 34
     - 1
     - ``start_delay[4]``
     - 1 in 4 cycles
   * - ``bpr_moments``
     - ``out_tag``
     - 34
     - 1
     - ``start_delay[8]``
     - 1 in 4 cycles
   * - ``bpr_moments``
     - ``out_charge``, ``out_m1``, ``out_m2``, ``out_peak``, ``out_peak_val``, ``out_width``
     - 97
     - 1
     - ``width_done``
     - 1 in 4 cycles
   * - ``bpr_acc_feed``
     - ``slot_tag``
     - 34
     - 1
     - phase 0 of an open slot
     - 1 in 4 cycles
   * - ``bpr_acc_feed``
     - ``mom_tag``
     - 34
     - 1
     - ``start_delay[3]``
     - 1 in 4 cycles
   * - ``bpr_acc_feed``
     - ``col_y_bins[j]``, one word for each column (release 1.1: one word for all four, loaded every cycle)
     - 4 x 48
     - 4
     - column j's ``y_valid``: phase j of an open slot
     - 1 in 4 cycles each
   * - ``bpr_lms``
     - ``taps``
     - 60
     - 1
     - phase 0 of the sums
     - 1 in 4 cycles
   * - ``bpr_lms``
     - ``update_slot``, ``update_taps``, ``update_saturated``
     - 74
     - 1
     - phase 3 of the sums
     - 1 in 4 cycles
   * - ``bpr_tap_ctrl``
     - ``even_read``
     - 64
     - 1
     - a loop or host read of the even bank at the edge before
     - 1 in 8 cycles
   * - ``bpr_tap_ctrl``
     - ``odd_read``
     - 64
     - 1
     - a loop or host read of the odd bank at the edge before
     - 1 in 8 cycles
   * - ``bpr_tap_ctrl``
     - ``flight_slot`` stage j, j = 1 to 9
     - 9 x 9
     - 9, one a stage
     - ``tap_read`` for stage 1, the valid of stage j-1 for the others
     - 1 in 4 cycles
   * - ``bpr_tap_ctrl``
     - ``host_rdata``
     - 64
     - 1
     - ``host_result_read``
     - none
   * - ``bpr_fir``
     - ``taps``
     - 60
     - 1
     - phase 0 of the samples
     - 1 in 4 cycles
   * - ``bpr_window_seq``
     - ``win_open``, ``acc_first``, ``acc_last``, ``win_seq``, ``turn``, ``slip``, ``turn_index``, ``window_ctrl``
     - 55
     - 1
     - ``turn_start``
     - 1 in 2048 cycles
   * - ``bpr_tapcmd_cdc``, ``sclk`` side
     - ``host_we``, ``host_slot``, ``host_wdata``
     - 74
     - 1
     - a new request
     - none
   * - ``bpr_tapcmd_cdc``, ``sclk`` side
     - ``answer_word``
     - 64
     - 1
     - ``host_done``
     - none
   * - ``bpr_ctrl_cdc``, ``sclk`` side
     - ``ctrl``
     - 29
     - 1
     - a new request
     - none
   * - ``bpr_count_cdc``, ``sclk`` side
     - ``snapshot``
     - 29
     - 1
     - the acknowledge back
     - once a round trip of the counter crossing, about 1 in 6 cycles

The tenth stage of ``flight_slot``, which nothing read in release 1.1, is
gone.

.. list-table:: Gated flops by module
   :header-rows: 1

   * - module
     - bits
     - gates
   * - ``bpr_async_fifo``
     - 1,051
     - 10
   * - ``bpr_record``
     - 128
     - 1
   * - ``bpr_moments``
     - 239
     - 6
   * - ``bpr_acc_feed``
     - 260
     - 6
   * - ``bpr_lms``
     - 134
     - 2
   * - ``bpr_tap_ctrl``
     - 273
     - 12
   * - ``bpr_fir``
     - 60
     - 1
   * - ``bpr_window_seq``
     - 55
     - 1
   * - ``bpr_tapcmd_cdc``, ``bpr_ctrl_cdc``, ``bpr_count_cdc``, ``sclk`` side
     - 196
     - 4
   * - top
     - 2,396
     - 43
   * - each column, enables for inferred gates
     - 344
     -

Free registers
--------------

.. list-table:: Registers without a gate or a new enable
   :header-rows: 1

   * - registers
     - reason
   * - ADC capture flops (``capture_data``, ``capture_rev``) and the retime stage
     - they take the ADC's samples every cycle
   * - slot counter, align and presented stages of the front
     - every cycle
   * - synchronizer stages and reset synchronizers
     - a gate would change a crossing's scheme and the reset release
   * - the clock controllers' flops
     - they run on the free clock before the controller's gate
   * - FIR sample window, its carry-save, sum and bin stages
     - every cycle
   * - the feed's column strobes, read address and flags, and ``mom_sums``
     - every cycle: a column reads in each cycle of a slot
   * - moment unit delay line, group terms and running sums
     - every cycle on a window's last turn, which is every turn with a 1-turn window
   * - LMS running correlation
     - every cycle
   * - valids, toggles, acknowledges, flags and state bits
     - every cycle, or groups of one to four bits, below the 8 bits at which a gate pays for itself
   * - the SRAM clock pins
     - ``A_MEN`` gates each access already
   * - every ``cclk`` register
     - ``cclk``'s skew in ``shift`` is 0.530 ns of 0.6 ns at slow
   * - the column's ``rd_en_q``, ``y_valid_q``, ``read_made_1``, ``add_valid``, ``write_valid``, ``sum_valid``
     - the valids themselves

Simulation
----------

The gated clock in the RTL is the kit cell's model, a latch on the low
clock phase and an AND gate.
Each gate's clock is the ``sclk`` tree and its latch is closed at the
rising edge, so a zero-delay simulator raises the gated clock in the same
step as the tree.
A flop behind a gate therefore takes the values that ungated flops held
before the edge.

The lockstep runs check it (``make lp-lockstep``, ``make
lp-lockstep-four-state``).
Each runs every run of the locked bench on a top that holds the gated top
and release 1.1's top side by side with the same inputs, and compares all
their outputs at every falling edge of ``sclk``, ``cclk`` and ``tclk``, in
every mode, from the first reset on.
Verilator runs them as sign-off builds the bench, with the kit's cell
models, and the four-state simulator runs them as well.
All 11 runs pass in both, with no output that differs.
A gate whose clock rises one update late, after the ungated flops have
taken their new values, must fail both (``make lp-lockstep-bad``).

Registers that had an enable keep it behind their gate, and the other gated
registers load in every cycle that their gate is open.
So in ``shift`` the top's gated registers load as release 1.1's do, and the
locked bench's ``test_modes`` run, which shifts the RTL without scan
chains, finds the same slot count and records.
