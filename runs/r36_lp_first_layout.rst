r36_lp_first_layout: release 1.3's stages on release 1.1's RTL, and the clock gates beside their registers
========================================================================================================

Release 1.3's stages (``flow/lp``, ``tools/synth_lp.tcl``, ``tools/lp.mk``) ran both levels on the renamed release
1.1 RTL with an empty load enable patch, on 8 threads: the column to its views and the top to its GDS.
The run proves the scripts, the scan swap of the gates and the gates' placement before the patch lands.

Synthesis
---------

``set_clock_gating -cells sg13g2_slgcp_1 -max_bits 6`` gates the column's two enabled registers and nothing at the
top::

    Note: [SEQ-011] module bpr_acc_col_lp: 19 clock gates for 112 bits, of which 0 keep a multiplexer
    Note: [SEQ-011] module bpr_top: no clock gates: no enable can be taken; 2 register bits are kept

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - clock gates
     - gated bits
   * - ``bpr_acc_col_lp``
     - 757 (release 1.1: 990)
     - 350
     - 19 (``y_bins_q`` 8, ``sum_bins`` 11)
     - 112 (32.0%)
   * - ``bpr_top_lp``
     - 26,052 (release 1.1: 26,052, the same netlist)
     - 4,364
     - 0
     - 0

``make lp-eqcheck`` proves both netlists equal to the RTL with the hints of their synthesis, the gates taken as
enables; ``make lp-eqcheck-bad`` ends ``NOT-EQUIVALENT (exit 1)`` with the column's first gate held open.
The floorplan stage puts every inferred gate's ``SCE`` on ``scan_en``::

    scan: 19 of 19 clock gates take scan_en at SCE, 0 tie cells removed

The tie stays, since it also holds the banks' test pins.

Clock gates in the tree
-----------------------

The tree builder first built a pair of inverters behind each gate (19 pairs, 83 tree cells, path depth 4 to 5).
Marked as leaves of the tree (``set_cts_config -leaf_gates``), the gates drive their registers themselves, and the
tree reaches them earlier::

    [WARNING CTS-0927] sclk reaches a clock gate or divider 389.8 ps before its last register.

Synthesis splits a wide enable into gates by bit index, and bit i of a word lies under bit i of the banks, so a
gate's six registers spanned up to 194 um and the gate often stood far from them.
The flow's estimate at typical, after the tree:

.. list-table::
   :header-rows: 1

   * - gate placement
     - largest load
     - largest slew at typical
     - gates over 150 ps
   * - as placed, gates as leaves
     - 59 fF (``clockgate$_6``)
     - 243 ps
     - 5 of 19
   * - registers dealt out again by place, gate in their middle
     - 51 fF (``clockgate$_3``)
     - 211 ps
     - 5 of 19
   * - the same, one ``sg13g2_buf_2`` behind each gate over 30 fF
     - 30 fF
     - 128 ps
     - 0 of 19

The placement stage now deals the registers of gates on one enable out again by place (``flow/lp/gate_groups.tcl``,
six at most to a gate), moves each gate to the middle of its registers and, where their wires would load the gate
over 30 fF, puts one clock buffer behind it (7 of 19 gates).
A second incremental global placement with the new gate nets pulled nothing together: the gates then stood far from
their registers again, up to 92 fF and 377 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bpr_acc_col_lp``
     - ``bpr_top_lp``
   * - setup slack
     - +0.894 ns (sign-off ``slack``)
     - +0.788 ns at fast (flow, after the repair round)
   * - hold slack
     - +0.160 ns at fast (sign-off ``slack``)
     - +0.111 ns at fast (flow)
   * - power in the window, typical
     - 6.311 mW (sign-off ``power``; release 1.1: 6.52 mW)
     - not run
   * - starting utilization
     -
     - 52.92%

The column's power splits into 3.586 mW of banks, 1.624 mW of registers, 0.735 mW of clock and 0.366 mW of logic.

Not checked in this run: whole sign-off of either level, the top's clocks through gates, which this RTL has none of.
