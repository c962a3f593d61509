r15_shift_port_budgets: shift-mode port budgets in the layout stages
====================================================================

The readout's ``m_axis_tready`` path was the top's worst setup path at
sign-off, +0.110 ns at slow in r14, and it had lost margin with each
layout (0.569, 0.434, then 0.110 ns).
The path in the r14 sign-off report (func, slow) carried four delay cells
between the port buffer and the enable logic::

  5.0000    7.0339 v input external delay
  0.0118    7.0457 v m_axis_tready (in)
  0.1111    7.1568 v input73210/X (sg13g2_buf_8)
  ...
  0.6330    8.1350 v hold74911/X (sg13g2_dlygate4sd3_1)
  0.6334    8.7684 v hold74912/X (sg13g2_dlygate4sd3_1)
  0.6323    9.4007 v hold74913/X (sg13g2_dlygate4sd3_1)
  0.6824   10.0831 v hold74914/X (sg13g2_dlygate4sd3_1)
  ...
                     0.1101   slack (MET)

Its hold slack at fast was 1.355 ns, so the 2.58 ns of delay cells bought
nothing that sign-off asked for.
Every register-port input carried the same chain (``reg_addr[2]``: five
delay cells, 2.6 ns at slow).

Cause
-----

The clock tree stage's hold repair started from -1.829 ns at
``u_cclk_side.u_reg_port.addr_q[2]``, which is the ``cclk`` tree latency at
slow.
A timing session on the tree's database, with the layout stages' own mode
set-up, showed the shift mode's input paths starting at the ideal ``tclk``
edge::

  Startpoint: reg_addr[2] (input port clocked by tclk)
  Mode: shift
     0.00    0.00   clock network delay (propagated)
    16.00   16.00 v input external delay

The layout stages read the shift mode with ``read_sdc -mode shift``.
While that command fills the mode, the mode's clocks are still ideal, so
the port budget procedure finds no propagated tree and gives ``-clock tclk``
without a reference pin.
Hold repair then padded each functional and scan input by the whole tree
latency.
The functional mode was not affected, since its constraints are read again
after the tree is built, and sign-off reads every mode after the tree.

Fix
---

The port lines of each level's shift constraints moved to a file of their
own (``shift_ports.sdc``), which ``shift.sdc`` sources.
The layout stages source that file again once the shift mode's clocks are
propagated.
The same session then shows the shift path from ``reg_addr[2]`` with
0.86 ns of clock network delay at fast, as sign-off sees it.

Result
------

Flow run of the whole layout on the work tree of commit ``fd6da51`` with
the fix (committed as ``c513f53``), then ``signoff run --only
slack,electrical,clocks`` on each level (``build/so_top_quick``,
``build/so_col_quick``).

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (sign-off)
     - r15 (sign-off, slack electrical clocks)
   * - top worst setup slack, all modes and corners
     - +0.110 ns (func, slow, ``m_axis_tready``)
     - +0.765 ns (func, fast, ``adc_data[22]``)
   * - ``m_axis_tready`` worst setup slack, slow
     - +0.110 ns
     - +1.897 ns
   * - top worst hold slack
     - +0.108 ns
     - +0.119 ns
   * - delay cells in the top's netlist
     - 418
     - 96
   * - column worst setup and hold slack
     - +0.543 ns, +0.054 ns
     - +0.858 ns, +0.061 ns
   * - delay cells in the column's netlist
     - 183
     - 124

The target for ``m_axis_tready`` (at least 0.3 ns at slow after extraction)
is met without an RTL change or a pin move.
The project's clock report and flat timing on the same layout
(``make clock-report flat-timing`` with the parasitics of those runs) pass
in every mode and corner: ``sclk`` 2.180 ns insertion and 0.252 ns skew,
``cclk`` 2.059 ns and 0.068 ns, at slow.
The whole sign-off of this layout was not run; the closure run follows.
