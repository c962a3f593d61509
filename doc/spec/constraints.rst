Timing constraints
==================

Each level has one SDC per mode under ``constraints/``: ``func.sdc``,
``shift.sdc`` and ``capture.sdc``.
The mode files set the clocks and the case analysis and then source the
common files of their folder.
Every clock is created on its port, with the specification's period and
uncertainty, and no generated clock is created at a clock controller's output,
so the names ``sclk``, ``cclk`` and ``tclk`` hold through both trees.
The files are read from the project's root by sign-off and by the layout
tools, and from their own folder by synthesis, which needs
``/opt/signoff`` as a second read folder for the port budgets.

.. list-table:: Common files of ``bpr_top``
   :header-rows: 1

   * - file
     - contents
   * - ``clocks.sdc``
     - ``sclk`` and ``cclk`` and their uncertainty
   * - ``select.sdc``
     - the query for the controllers' ``sel_q`` flops
   * - ``environment.sdc``
     - derates, fanout limit, port drivers and loads
   * - ``interfaces.sdc``
     - ADC, readout and register port budgets
   * - ``reset.sdc``
     - the bound on ``rst_n``
   * - ``crossings.sdc``
     - the bounds between ``sclk`` and ``cclk``
   * - ``static_scan.sdc``
     - the bound on ``scan_in`` outside shift

``bpr_acc_col`` has one common file, ``boundary.sdc``, with the environment
and the partition budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup uncertainty
     - hold uncertainty
     - modes at ``bpr_top``
   * - ``sclk``
     - ``sclk``
     - 7.5 ns
     - 0.22 ns
     - 0.05 ns
     - ``func``, ``shift``, ``capture``
   * - ``cclk``
     - ``cclk``
     - 10.0 ns
     - 0.30 ns
     - 0.05 ns
     - ``func``, ``shift``, ``capture``
   * - ``tclk``
     - ``tclk``
     - 40.0 ns
     - 1.0 ns
     - 0.05 ns
     - ``shift``

In ``shift``, ``sclk`` and ``cclk`` clock only the controllers' synchronizer
and pulse flops.
At ``bpr_acc_col`` the clock port ``clk`` carries ``sclk`` in ``func`` and
``capture`` and ``tclk`` in ``shift``, with the same figures.

Every mode derates cells and nets by 5% early (0.95) and late (1.05).
The fanout limit is 8 on every net, clock nets included, as the library
states.
Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

Modes and case analysis
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``sel_q``
     - ``tclk``
     - trees carry
   * - ``func``
     - 0
     - 0
     - 0
     - held at 0
     - gated ``sclk`` and ``cclk``, gates open
   * - ``shift``
     - 1
     - 1
     - 1
     - clock
     - ``tclk`` in both domains
   * - ``capture``
     - 1
     - 0
     - 0
     - held at 0
     - gated ``sclk`` and ``cclk``, gates driven by the pulse logic

``sel_q`` is held at the Q pin of each controller's select flop.
The flops are found by the query ``get_cells -hierarchical *u_occ_*sel_q*``,
which matches exactly ``u_occ_sclk.sel_q`` and ``u_occ_cclk.sel_q``.
``test_dom`` is not held, so ``capture`` times both domains at once.
``tclk`` is held at 0 outside ``shift`` because its only loads there are the
select flops and the ``test_dom`` flops, whose paths ``shift`` times.
``bpr_acc_col`` holds only ``scan_en``: 0 in ``func`` and ``capture``, 1 in
``shift``.

Port budgets of ``bpr_top``
---------------------------

Budgets on ``cclk`` and ``tclk`` count from the mean clock arrival at the
registers (``at_mean_arrival``).
The ADC budget counts from the ``sclk`` edge at the pin, since the ADC forwards
``sclk`` with its data.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - input min / max
     - output min / max
     - counted from
   * - ``adc_data[31:0]``, ``adc_rev``
     - ``func``, ``capture``
     - ``sclk``
     - 0.5 / 3.4 ns
     -
     - pin
   * - ``m_axis_tready``; ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``func``, ``capture``
     - ``cclk``
     - 0.0 / 5.0 ns
     - 0.0 / 5.0 ns
     - mean arrival
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``; ``reg_ack``,
       ``reg_rdata``
     - ``func``, ``capture``
     - ``cclk``
     - 0.0 / 4.5 ns
     - 0.0 / 4.5 ns
     - mean arrival
   * - ``scan_in[7:0]``, ``test_dom``; ``scan_out[7:0]``
     - ``shift``
     - ``tclk``
     - 0.0 / 16.0 ns
     - 0.0 / 16.0 ns
     - mean arrival
   * - ADC, readout and register ports
     - ``shift``
     - ``tclk``
     - 0.0 / 16.0 ns
     - 0.0 / 16.0 ns
     - mean arrival

The last row is the project's own.
The tester applies and strobes the functional ports on ``tclk`` in ``shift``,
with the scan ports' budget.
``scan_out`` is constant outside ``shift``, because each bit is ``scan_en``
AND its chain's tail.

Exceptions
----------

Each exception stands in the SDC with its reason in a comment right above it.
No clock groups and no full false paths are set.
Every asynchronous path keeps a setup bound by ``set_max_delay
-ignore_clock_latency`` and loses only its hold check by ``set_false_path
-hold``.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``sclk`` to ``cclk`` and ``cclk`` to ``sclk``: maximum delay 7.5 ns,
       no hold check
     - ``func``, ``capture``
     - The clocks are asynchronous. Every path between them ends at a
       two-flop synchronizer, a Gray-coded FIFO pointer or held data
       qualified by a synchronized toggle. One ``sclk`` period keeps the bits
       of a Gray pointer within one write or read period of each other, and
       lets held data settle before its toggle has passed two synchronizer
       stages.
   * - ``tclk`` to ``sclk`` and ``cclk``: maximum delay 7.5 ns, no hold check
     - ``shift``
     - The only such paths run from each controller's ``test_dom`` flop into
       its two-flop synchronizer on the functional clock.
   * - from ``rst_n``: maximum delay 7.5 ns, no hold check
     - all
     - ``rst_n`` asserts asynchronously. Each domain's synchronizer times its
       release, so its paths to the synchronizers and controller flops take
       one ``sclk`` period in place of recovery and removal checks.
   * - from ``scan_in[7:0]``: maximum delay 7.5 ns, no hold check
     - ``func``, ``capture``
     - The tester holds ``scan_in`` outside ``shift``, and ``scan_en`` = 0
       leaves the scan flops deaf to it. Its setup checks at the chain heads
       remain, so it is bounded like an asynchronous input.

Partition budgets of ``bpr_acc_col``
------------------------------------

Every input and output of the column is a flop, and so is the other end of
each path in the top.
A path across the boundary therefore has exactly one flop at each end and
one ``sclk`` cycle of 7.5 ns.
The column's share holds one flop's setup or clock-to-output and the short
wire between that flop and the port edge, since the column's flops sit at
the edge that faces the spine.
The top's share holds the other flop, the route across the spine, and the
difference between the two trees' arrivals.
The column gets 2.5 ns: the scan flop's setup of 0.34 ns at slow, the
0.22 ns setup uncertainty and a wire of a few tenths of a nanosecond leave
more than 1.5 ns for the column's tree and routing.
The top gets the other 5.0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input min / max
     - output min / max
   * - ``rst_n``, ``scan_in``, ``rd_en``, ``rd_addr``, ``rd_par``,
       ``y_valid``, ``y_bins``, ``acc_first``, ``acc_last``
     - all
     - 0.0 / 5.0 ns
     -
   * - ``scan_out``, ``sum_valid``, ``sum_bins``
     - all
     - 
     - 0.0 / 5.0 ns

The budgets count from the mean arrival of the column's own clock.
The minimum of 0.0 ns makes the column hold its inputs against data that
changes at its own clock edge, and lets the top's outputs change at once.
``shift`` keeps the same figures on its 40 ns cycle.
``rst_n`` is the top's synchronized ``sclk`` reset, so the column times it by
recovery and removal like a data input.
These budgets are the project's, in the column's sign-off configuration.
