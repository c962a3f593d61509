r37_lp_column: the column with its load enables, laid out and signed off whole
===============================================================================

The column's load enable patch (merged from the RTL branch, commit af8caa2) gives each of ``bpr_acc_col_lp``'s
register groups the valid that qualifies its use.
Synthesis gates 344 of its 350 flops with 61 gates::

    Note: [SEQ-011] module bpr_acc_col_lp: 61 clock gates for 344 bits, of which 0 keep a multiplexer
    Note: [FLOW-040] 800 cells, 350 of them registers, area 209501.7; the clock of 7.50 ns is met with 1.21 ns to spare

First synthesis by register group (``make lp-count``; a gate serves one enable, and the one-bit groups share gates):

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - clock gates
     - gated bits
   * - ``even_word``, ``odd_word`` (bank words, on their bank's read)
     - 128
     - 22
     - 128
   * - ``sum_bins`` (output, on the window's last sum)
     - 64
     - 11
     - 64
   * - ``write_data`` (write stage, on ``add_valid``)
     - 64
     - 12
     - 64
   * - ``y_bins_q`` (bins, on ``y_valid``)
     - 48
     - 9
     - 48
   * - ``rd_addr_q``, ``read_addr_1``, ``add_addr``, ``write_addr``
     - 32
     - 8
     - 32
   * - one-bit stage flags and parities
     - 8
     - 3
     - 8
   * - ``rd_en_q``, ``y_valid_q``, ``read_made_1``, ``add_valid``, ``write_valid``, ``sum_valid`` (free)
     - 6
     - 0
     - 0
   * - all
     - 350
     - 61
     - 344 (98.3%)

``make lp-eqcheck`` proves the netlist equal to the patched RTL.
The placement stage deals the registers of the 8 enables out to their gates again by place (163 registers move
to another gate) and puts a clock buffer behind 17 of the 61 gates.

Clock tree buffers
------------------

The tree builder took ``sg13g2_buf_8`` for most of the column's tree, 17 of them, 0.320 mW of the column's
5.495 mW in the window.
Built from ``sg13g2_buf_2`` and ``sg13g2_buf_4`` alone, the tree has 23 cells and 0.234 mW, and the column
5.420 mW; the latency is 0.742 to 0.867 ns at slow by the tree builder's estimate.

Whole sign-off
--------------

``signoff run signoff/bpr_acc_col_lp.toml -j 8`` on this layout::

    FAIL  goals        0 of 1 items passed, 0 s
            fail power_mw: 5.4204 (at most 5.21)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bpr_acc_col_lp: run once with --record, and commit it
    SIGNOFF FAIL bpr_acc_col_lp (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, levels

Every other check passes: ``equiv`` and ``rtl`` with ``sg13g2_slgcp_1/SCE`` held at 0 as the new ``[[inserted]]``
entry says, gatesim, crossings, mutants 100% and 95.0% (control) by the top's bench, coverage 100%, DRC and LVS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r24)
     - grade S150 (r29)
     - release 1.3 (this run)
   * - setup slack
     - +0.858 ns
     - +0.587 ns
     - +0.163 ns (slow, ``rst_n`` recovery at the bank words)
   * - hold slack
     - +0.061 ns
     - +0.164 ns
     - +0.164 ns (fast)
   * - clock latency / skew, sign-off
     -
     -
     - 0.884 ns / 0.140 ns
   * - clock slew at typical
     -
     -
     - 130 ps
   * - cell area
     - 36,958 um2
     - 39,323 um2
     - 39,646 um2
   * - IR drop
     - 0.082%
     - 0.094%
     - 0.068%
   * - power in the window (140.0 to 216.8 us), typical
     - 6.52 mW
     -
     - 5.420 mW (goal 5.21)

The setup path is ``rst_n`` into the clear of ``odd_word[11]``: the 5.0 ns input budget, a hold delay cell at the port
and a chain of slew buffers, 7.50 ns against 7.82 ns.

The power goal
--------------

.. list-table:: Power of the column in the window, typical (mW)
   :header-rows: 1

   * - part
     - empty patch (r36)
     - load enables
   * - banks
     - 3.586
     - 3.586
   * - registers
     - 1.624
     - 0.821
   * - clock (tree, gates, gated nets)
     - 0.735
     - 0.599
   * - logic
     - 0.366
     - 0.414
   * - all
     - 6.311
     - 5.420

The banks take two thirds of the column's power, and the load enables do not change it.
Their power is the energy of each access: 49.6 pJ a read and 63.4 pJ a write at typical, by the SRAM's Liberty.
The bench's workload runs with a window of one turn (``ctrl_value(1, 1, 1, 1, 7)``), so every turn is a window's
first and last.
The add stage then drops every word it reads (``add_alone``), and no later turn reads the word it writes before a
first turn drops it again.
The column's reads and writes in the window change no output; without them it would take about 1.8 mW.
A read in a window's first turn and a write in its last turn can be left out in any window, which needs the first-turn
flag at the read (one cycle before the column has it) and is an RTL change.

The layout's own share left: the gates 0.317 mW, the tree 0.234 mW, delay cells and buffers for hold at the banks'
data pins about 0.2 mW, and the port buffers on ``y_bins``, whose shared bus from ``u_acc_feed`` changes every cycle.
A hold margin of 0.1 ns in place of 0.2 ns gave 5.339 mW, with hold slack +0.062 ns at fast; it was undone, since the
column keeps a real hold margin.

Gate buffers copied by the tree builder
---------------------------------------

The sign-off's setup path shows ``clone_4_clockgate__7_buffer2165`` behind ``clockgate$_7``: the tree builder had
copied the buffer behind each of the 17 buffered gates into 2 to 5 buffers, and then built more tree behind them.
The tree stage now builds with ``-no_gate_clones``, holds the gate buffers under ``set_dont_touch`` and makes them
leaves of the tree as well.
Each gate then drives six registers at most or its one buffer, and each buffer its five or six registers.

.. list-table::
   :header-rows: 1

   * - figure
     - copied gate buffers (whole sign-off above)
     - one buffer a gate
   * - tree cells
     - 23
     - 25
   * - setup / hold slack (sign-off ``slack``)
     - +0.163 / +0.164 ns
     - +0.559 / +0.160 ns
   * - clock latency / skew / slew at typical (sign-off ``clocks``)
     - 0.884 ns / 0.140 ns / 130 ps
     - 0.852 ns / 0.128 ns / 127 ps
   * - power in the window
     - 5.420 mW
     - 5.354 mW

``bpr_acc_col_lp:goals:power_mw`` stays open at 5.354 mW, 0.144 mW over the goal.
Not checked in this run: the top with these views, and a whole sign-off of the last layout.
