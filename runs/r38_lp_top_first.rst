r38_lp_top_first: release 1.3's top with its instantiated gates, first layout and whole sign-off
===============================================================================================

The top's part of the load enable patch (merged from the RTL branch, commit 006fde3) instantiates 40 gates, each a
``bpr_clock_gate_test`` around ``sg13g2_slgcp_1`` with ``scan_en`` at ``SCE``.
Synthesis infers no gate at the top, as before::

    Note: [SEQ-011] module bpr_top: no clock gates: no enable can be taken; 2 register bits are kept
    Note: [FLOW-040] 26241 cells, 4364 of them registers, area 608407.4; the clock of 7.50 ns is met with 0.004 ns to spare

First synthesis
---------------

Both levels' first synthesis on the whole patch, before the floorplan (``make lp-count``; cells from the top's
synthesis with its units kept apart, gates and gated bits from the flat netlists):

.. list-table:: ``bpr_top_lp``
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - gated bits
     - share
   * - ``u_cclk_side``
     - 7,055
     - 1,771
     - 14 (8 FIFO entries of 128 bits)
     - 1,243
     - 70.2%
   * - ``u_moments``
     - 3,731
     - 863
     - 6
     - 227
     - 26.3%
   * - ``u_fir``
     - 11,220
     - 700
     - 1 (the taps)
     - 60
     - 8.6%
   * - ``u_tap_ctrl``
     - 1,196
     - 291
     - 12
     - 265
     - 91.1%
   * - ``u_front``
     - 437
     - 224
     - 1
     - 54
     - 24.1%
   * - ``u_acc_feed``
     - 602
     - 199
     - 2
     - 60
     - 30.2%
   * - ``u_lms``
     - 1,447
     - 159
     - 2
     - 134
     - 84.3%
   * - ``u_record``
     - 437
     - 131
     - 1
     - 128
     - 97.7%
   * - ``u_occ_sclk``, ``u_occ_cclk``, ``u_rst_sclk``, ``u_rst_cclk``
     - 38
     - 26
     - 0
     - 0
     - 0%
   * - top, ``u_tap_even``, ``u_tap_odd``
     - 566
     - 0
     -
     -
     -
   * - all
     - 26,729 (flat netlist 26,241)
     - 4,364
     - 40
     - 2,171
     - 49.7%

``bpr_acc_col_lp``: 800 cells, 350 registers, 61 gates, 344 gated bits (98.3%), by register group in run r37.
Over the top and its four columns, 3,547 of 5,764 register bits (61.5%) sit behind 284 gates.
``make lp-eqcheck`` proves both netlists equal to the patched RTL.

Floorplan and gates
-------------------

The starting utilization is 53.18% on release 1.1's outline (52.92% before the patch, run r36), inside the band of
52.5% to 53.5%, so the outline, macro sites and regions are release 1.1's.
The floorplan stage finds all 40 gates' ``SCE`` on ``scan_en`` already, as the RTL wires them::

    scan: 0 of 40 clock gates take scan_en at SCE, 0 tie cells removed

Each gate holds 8 to 128 registers, and each of the 39 with registers drives one clock buffer in their middle.
The tree is built behind the buffers of groups over 8 registers.
``u_tap_ctrl.g_flight[10].u_gate.u_cell`` drives nothing: synthesis took out the tenth in-flight stage's registers,
which nothing reads, and kept the gate, which its ``set_dont_touch`` holds.
The chains hold 750, 750, 750, 750, 749, 749 and 749 flops on ``sclk`` and 495 on ``cclk``.

Timing by stage
---------------

.. list-table:: Flow timing, worst of ``func`` and ``capture`` (ns)
   :header-rows: 1

   * - stage
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - tree
     - +0.439
     - +0.849
     - +0.320
     - +0.100
   * - routed
     - +0.390
     - +0.444
     - +0.311
     - +0.101
   * - repair round on the routed database
     - +0.390
     - +0.444
     - +0.328
     - +0.110

The flow's clock figures after the repair round, in ``func``, every sink, the columns with their own tree delay
from their views: ``sclk`` 1.572 to 2.036 ns at slow (spread 0.449 ns), 0.696 to 0.890 ns at fast; ``cclk``
1.128 to 1.447 ns at slow (0.319 ns), 0.515 to 0.682 ns at fast.
The earliest ``sclk`` sinks are the column banks, the latest the FIR taps behind their gate, the buffer and four
levels of tree (``u_fir.u_taps_gate`` at 1.57 ns, its registers at 2.24 ns at slow in sign-off).
The gates' outputs reach 91 ps of slew at typical at most.

Restricting the top's tree to ``sg13g2_buf_2``, ``_4`` and ``_8`` saved 0.21 mW of the top's own 42.1 mW but left
setup at -0.341 ns (``u_front.smp_cyc[0]`` into ``u_fir.taps[3][1]``); the top keeps the tree builder's choice.

Whole sign-off
--------------

``signoff run signoff/bpr_top_lp.toml -j 8`` with the column's views of run r37 (one buffer a gate)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bpr_acc_col_lp: build/signoff/bpr_acc_col_lp/report.json says FAIL
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 63.612 (at most 63.4)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bpr_top_lp (not signed off): 30 passed; failed: levels, goals, record; not applicable: rebuilt

Every other check passes, DRC (1,381 s), LVS, frozen, equivalence, crossings, gatesim and mutants among them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r24)
     - this run
   * - setup slack
     - +0.743 ns
     - +0.180 ns (slow, ``u_fir.taps[0][10]`` to ``u_fir.save_sum[1][18]``); +0.525 ns at fast
   * - hold slack
     - +0.112 ns
     - +0.102 ns (fast)
   * - clock slew at typical
     -
     - 89 ps
   * - IR drop
     - 0.086%
     - 0.109%
   * - power in the window, top and four columns
     - 79.31 mW
     - 63.612 mW (goal 63.4): the top's own 42.115 mW and 4 x 5.374 mW

Sign-off counts each column with its own run's power::

    note: each bpr_acc_col_lp counts with the 5.374 mW of its own run

The top's own power split into 18.3 mW of registers (1,676 free ``sclk`` flops and 495 ``cclk`` flops among them),
13.3 mW of logic, 7.0 mW of clock and 3.55 mW of tap banks.
The worst setup path launches from the gated FIR taps, 0.34 ns after the free ``save_sum`` registers that capture it
at slow, and passes a ``sg13g2_buf_1`` that drives 153 fF with 0.96 ns of slew; paths into the taps keep +0.20 ns,
so the taps' clock has no room to move either way.

The top misses its power goal by 0.21 mW, and 0.66 mW would come from four columns at their goal of 5.21 mW.
