r16_tclk_mux_input: the cclk controller's tclk input and the shift pulses
=========================================================================

The controller simulation on the routed top (``make occ-final``) passed in
r14 with an SDF that gave every ``tclk`` arc zero delay, since ``tclk`` is
held at 0 in ``func``, where the SDF was written.
Once the SDF writer computed those arcs too (``write_sdf
-compute_unused_arcs``), the same simulation on the r15 layout failed in
all seven clock phasings, once in every ``shift`` window::

  FAIL cclk leaf: high phase of 19.895 ns at 681745
  PULSES window=2 name="shift" probe="u_occ_cclk output" edges=16 functional=0 test=4 high_ns=19.926 low_ns=19.947
  PULSES window=2 name="shift" probe="cclk leaf" edges=16 functional=0 test=3 high_ns=19.895 low_ns=19.978
  FAIL cclk leaf: shift: 0 functional and 3 test pulses, expected 0 and 4 at 690000

The ``sclk`` controller's output kept full pulses (20.019 ns high) in the
same windows.

Cause
-----

The short pulse is the last of each ``shift`` window, 8.3 ns before the
window ends.
When ``scan_en`` falls, ``sel_q`` falls on the next falling edge of the raw
``tclk``, and the multiplexer select follows after the flop and the AND
gate.
The layout had a delay cell (``sg13g2_dlygate4sd3_1``, 0.541 ns rising,
0.573 ns falling at slow) on the ``tclk`` input of the ``cclk``
controller's multiplexer, placed by the clock tree stage to even out the two trees in
``shift``.
With it, ``tclk`` fell at that input about 0.72 ns after the pin, later than
the select, so the multiplexer switched to the closed gate while its
``tclk`` input was still high and cut the pulse short.
The same race on the way into ``shift`` can leave a runt at the multiplexer
output, which the simulator's inertial delay hides.
This is the hazard that the architecture's select flop on the falling edge
of ``tclk`` exists to avoid: the select may change only while the
multiplexer's ``tclk`` input is low.

Fix
---

The delay cell is gone from the clock tree stage (``flow/test_clock_branch.tcl``),
so both multiplexers take ``tclk`` from the port buffer.
Its old purpose, the hold of the readout and register ports in ``shift``,
falls to hold repair, which times the ``shift`` ports correctly since r15.

Result
------

Flow run on the work tree of commit ``36f9617`` with the change, then
``make occ-final`` and ``signoff run signoff/bpr_top.toml --only
slack,electrical,clocks`` (``build/so_top_r16``).

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - ``occ-final``, runs passed
     - 0 of 7
     - 7 of 7
   * - narrowest ``shift`` high phase, ``cclk`` controller output / leaf
     - 19.926 / 19.895 ns
     - 20.020 / 19.991 ns
   * - top worst setup slack, all modes and corners
     - +0.765 ns
     - +0.776 ns (func, fast, ``adc_data[22]``)
   * - ``m_axis_tready`` worst setup slack, slow
     - +1.897 ns
     - +2.493 ns
   * - top worst hold slack
     - +0.119 ns
     - +0.111 ns (func, fast, ``reg_addr[5]``)

Sign-off's ``clocks`` check (port skew of each clock) passes with the
``cclk`` tree earlier than the ``sclk`` tree in ``shift``.
No timing check of sign-off or of the flow judges the select against the
multiplexer's clock input; the controller simulation on the routed netlist
with every ``tclk`` arc is the check that covers it.
