r12_top_quick_signoff: bpr_top between layouts, slack, electrical and clocks
============================================================================

Each routed layout of the top went through
``signoff run signoff/bpr_top.toml --only slack,electrical,clocks --out build/so_bpr_top_quick``
before the next.
Six rounds were needed; each line below is the sign-off report's, and each
fix went into the next layout.

.. list-table::
   :header-rows: 1

   * - round
     - report line
     - cause
     - fix
   * - 1
     - ``fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]``
     - ``buffer_ports`` left a scan input that drives one chain head
     - every port still wired to logic gets a buffer by ``insert_buffer``
   * - 1
     - ``fail hold/shift/slow_1p08V_125C: -0.12807 ns ... u_cclk_side.u_drop_cdc.ack ... to ... u_ack_sync.stage1 ...D``
     - in shift both trees run on ``tclk``, so the crossings get hold checks that ``func`` voids
     - the stages load ``shift`` beside ``func`` from the tree on and repair both
   * - 1
     - ``fail port_skew/shift/slow_1p08V_125C/tclk: 1.3547 ns (at most 1.2), u_occ_cclk.dom_q$_DFF_NN0_/CLK at 0.5835, mean 1.938``
     - the ``test_dom`` flops take ``tclk`` from the pin, outside any tree
     - two delay cells on each of their clock pins
   * - 2
     - ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_length67287/X 315.8 fF (at most 300)``
     - the stage repaired limits on estimates that sign-off's slow extraction exceeds by 12%
     - slew and capacitance repair after global route keep 15% in hand
   * - 3
     - ``fail output_hold/shift/slow_1p08V_125C: -0.038437 ns ... m_axis_tdata[33]``; 20 of 107 ends
     - in shift the ``cclk`` tree (1.20 ns) launched the readout ports ahead of the port registers' mean (1.70 ns), which the ``sclk`` tree sets
     - a delay cell on the ``tclk`` input of the ``cclk`` controller's mux
   * - 3
     - ``fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready``
     - setup repair took out the port's buffer
     - ``set_opt_config -keep_port_buffers 1``
   * - 4
     - ``fail setup/func/slow_1p08V_125C: -0.041497 ns ... m_axis_tready to ... m_axis_tdata[40]``
     - the stages' setup margin of 0.02 ns did not cover the slow extraction
     - setup repair keeps 0.1 ns
   * - 4
     - ``fail fanout/func/slow_1p08V_125C: ... cclk_controller_delay70335/X 10 (at most 8)`` and ``fail slew/func/typ_1p20V_25C: 801.79 ps ... u_occ_cclk.u_pulse_reset.stage1``
     - a first fix delayed the whole ``cclk`` tree and then the controller's nine flops behind one delay cell
     - replaced by the delay on the mux's ``tclk`` input, which leaves ``func`` alone
   * - 5
     - ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _22199_/Y 330.9 fF (at most 300)``
     - a routed net over the limit that the estimates had under it
     - the ECO round on the routed top (``make eco-bpr_top``): 1 cell resized, 111 hold buffers, 30 wires taken up, routed clean
   * - 6
     - none: slack, electrical and clocks pass
     - 
     - 

The controllers' muxes had also been resized to ``sg13g2_mux2_1`` by repair.
The stage now holds the controllers' gates and muxes with ``set_dont_touch``.

.. list-table:: Round 6 against round 1
   :header-rows: 1

   * - figure
     - round 1
     - round 6
   * - worst setup slack, all modes and corners (ns)
     - 0.740
     - 0.407
   * - worst hold slack, all modes and corners (ns)
     - -0.128
     - 0.097
   * - items failed in slack, electrical, clocks
     - 3 + 1 + 1
     - 0
