r08_read_flops_at_pins: read data flops fixed at the SRAM pins, NTAPS = 5
=========================================================================

In r06_top_place_ntaps5 the placer drew the tap banks' read data flops toward
the spine, and each read reached its flop through buffers::

  u_tap_odd.u_macro/A_DOUT[33] to u_tap_ctrl.odd_read[33]   slack 0.494 ns

A region over the channel did not help (r07_top_read_region).
The floorplan stage now fixes every flop that an ``A_DOUT`` pin drives under
its pin, in one of the two rows next to the channel edge, alternate bits in
alternate rows, at both levels.
The scan swap keeps each flop's place and orientation.
The package's ``NTAPS`` is 5 in this run, and every level was rebuilt from it
(``make place``).

.. list-table::
   :header-rows: 1

   * - figure
     - r06_top_place_ntaps5
     - r08_read_flops_at_pins
   * - worst read slack, tap banks (ns)
     - 0.494
     - 1.420
   * - worst setup slack, ``sclk`` (ns)
     - -0.232 (ADC capture)
     - -0.232 (ADC capture)
   * - worst setup slack, ``cclk`` (ns)
     - 3.006
     - 2.715
   * - TNS (ns)
     - -7.546
     - -7.545
   * - worst hold slack, ideal clock (ns)
     - -0.478
     - -0.393
   * - placed cell area of the top (um2)
     - 621,633
     - 622,457
   * - column: worst setup slack, ``sclk`` (ns), before from r01_column_place
     - 1.067
     - 0.881 (``y_bins_q[2]``, from the port)
   * - column: worst slack of all checks (ns), before from r01_column_place
     - 0.990
     - 0.746 (recovery at ``odd_word[4]``)

.. list-table:: Worst setup slack by unit, slow, 5% OCV, ideal clocks
   :header-rows: 1

   * - unit
     - slack (ns)
     - path
   * - ``u_front``
     - -0.232
     - ``adc_data[16]`` to ``capture_data[16]`` (falling edge)
   * - ``u_lms``
     - 0.483
     - ``u_fir.sum_negative[0]`` to ``update_taps[22]``
   * - ``u_fir``
     - 0.689
     - ``taps[1][3]`` to ``save_sum[0][10]``
   * - ``u_moments``
     - 0.707
     - ``term_group[1]`` to ``m2_sum[27]``
   * - ``u_tap_ctrl``
     - 1.420
     - ``u_tap_odd`` ``A_DOUT[23]`` to ``odd_read[23]``
   * - ``u_cclk_side``
     - 1.493
     - ``u_tapcmd_cdc.u_request_sync.stage2`` to ``host_wdata[18]``
   * - ``u_tap_odd``
     - 1.579
     - ``u_front.u_counter.resync`` to ``A_WEN``
   * - ``u_record``
     - 2.434
     - ``u_moments.out_valid`` to ``rec_data[20]``
   * - ``u_tap_even``
     - 3.117
     - ``u_front.u_counter.resync`` to ``A_DIN[0]``

The only miss is the falling-edge ADC capture against an ideal clock, within
the target of -0.375 ns, as in r03_top_place.
The LMS update is the tightest path behind it: the sign of the FIR sum feeds
the guard-bin count and the saturating tap update in one cycle, through about
30 cells.
The first anchoring put the flipped rows' flops one row low, inside the
lower SRAM, and the column's grid check failed on ``VDD``; setting the
orientation before the location mended it.
The placed netlists of both levels are equivalent to the RTL by the
equivalence check, ``make check-floorplan`` passes at both levels, and
``signoff run --early`` on both placed DEFs ends SIGNOFF PARTIAL with lock,
constrained, sdc and exceptions passed.
Routing, the clock tree, hold repair and DRC were not run.
