r39_lp_top_second: the top on the column's last views, and the capture read of ID on the netlist
=================================================================================================

The top was laid out again on the column's views of run r37's last layout with the bin registers at the ports
(``flow/lp/column_regions.tcl``, column 5.355 mW), then signed off whole.

.. list-table::
   :header-rows: 1

   * - figure
     - r38
     - this run
   * - setup slack, sign-off
     - +0.180 ns (slow)
     - +0.598 ns
   * - hold slack, sign-off
     - +0.102 ns (fast)
     - +0.035 ns (fast, ``shift``, ``scan_in[2]`` into the chain's head ``u_tap_ctrl.odd_read[39]``)
   * - ``sclk`` spread in ``func`` at slow, flow, no derate
     - 0.449 ns
     - 0.281 ns
   * - cell area
     - 556,610 um2
     - 540,971 um2
   * - IR drop
     - 0.109%
     - 0.151%
   * - power in the window, top and four columns
     - 63.612 mW
     - 62.056 mW: the top's own 40.636 mW and 4 x 5.355 mW (goal 63.4 mW)

The top now meets its power goal.
The whole run fails ``levels`` on the column's failed run, ``record``, and one gate-level run::

    FAIL  gatesim      21 of 22 items passed, 495 s
            fail final/test=test_modes: fails from seed1, seed2, seed3, ones: BENCH FAIL reg_ack after a capture
            with test_dom 1: got 0x0, want 0x1

Run r38's layout passed the same run.

The capture read of ID
----------------------

The bench's ``test_modes`` run shifts 24 random bits into every chain, captures in ``sclk``, shifts 12 more, then
raises ``reg_req`` for ID and expects the acknowledge from the two ``cclk`` capture pulses.
That holds only where ``u_cclk_side.u_reg_port.state`` is ``IDLE`` after the 36 shift cycles.
The RTL, which has no chains, runs the port through its states with ``reg_req`` low during the shift; on the
netlist the state flops take what chain 7 carries to them from 36 places earlier.
A run of the routed netlist with a probe on the port (``poppy sim``, the bench with ``+test=test_modes``, seed 1)::

    72010000 state 11 req_q 0 ack 0 tclk 1 cclk_tree 1 scan_en 1 test_dom 0
    BENCH FAIL reg_ack after a capture with test_dom 1: got 0x0, want 0x1

On the layout of the RTL's later change (below), which the probe ran on, ``state[0]`` and ``state[1]`` sit at
places 263 and 264 of chain 7 and take what ``u_tapcmd_cdc.held_slot[7]`` and ``held_word[31]`` held at places 227
and 228; on this run's layout they sit at 233 and 234 behind ``u_count_cdc.turn[8]`` and ``drops[9]``.
State 11 is ``WAIT_CLEAR``, which waits for a clear that never comes.
In release 1.1's chain 7 the state flops sit at 271 and 275, behind other flops of the counter crossing, whose
values there let the run pass.
The outcome turns on the chain order and the values 36 places earlier, not on the gates: the synthesized netlist
passes, and the column and its gates hold no ``cclk`` register.
The bench is locked, so ``bpr_top_lp:gatesim:final/test=test_modes`` stands in ``signoff/pending`` with this
cause; a full flush of chain 7 (495 bits) or a reset of the port's state before the read would make the run hold
for any chain order.

The RTL's later tap loop change
-------------------------------

The RTL branch's commit df4630f stops the tap loop's in-flight stages at the update's age: 39 gates, no gate left
without registers (run r38's ``g_flight[10]``).
Synthesis gives 26,247 cells, area 608,691 um2; ``make lp-eqcheck`` passes on both levels; the layout on it
reaches +1.103 / +0.816 ns setup and +0.109 ns hold in the flow, and an ``sclk`` spread of 0.255 ns at slow.
Chain 7 still carries ones into the port's state, and ``signoff run --only gatesim`` fails the same run.
