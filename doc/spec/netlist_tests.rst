Netlist tests
=============

Three checks run the gate-level ``bpr_top`` with the kit's cell models and
the kit's SRAM models in their functional form.
Each column ``u_acc_col0`` to ``u_acc_col3`` runs as the column's own
netlist, so the chains and clocks inside the columns are simulated as built.
The simulator runs in four states, and every netlist starts from unknown
values.
Without an SDF file the cells have no delay.

Each check has its own make target and prints one pass line.
It passes only when the simulator exits 0 and prints that line.
A missing file, a chain map line that cannot be read, an unknown value where
a known one is required, a crash and a time-out (180 s a run) are all
failures.
Each check also has a fault target, which builds a deliberately broken copy
under ``build/netlist/`` and passes only when the check fails on it with the
check's own failure message.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - pass line
   * - ``scan-flush``
     - every scan chain of the top shifts a pattern in its mapped length
     - ``SCAN FLUSH PASS``
   * - ``xcheck``
     - no control output is unknown after reset, on the RTL and the netlist
     - ``XCHECK PASS``
   * - ``occ-netlist``
     - both clock controllers in ``func``, ``shift`` and ``capture``
     - ``OCC PASS``
   * - ``netlist-tests``
     - all three and their fault targets
     - each of the above

The netlists are make variables, so the same targets run on the placed
netlists now and on the routed ones later.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``TOP_NETLIST``
     - ``build/bpr_top/place.v``
   * - ``COLUMN_NETLIST``
     - ``build/bpr_acc_col/place.v``
   * - ``TOP_CHAINS``
     - ``build/bpr_top/scan_chains.txt``
   * - ``COLUMN_CHAINS``
     - ``build/bpr_acc_col/scan_chains.txt``
   * - ``TOP_SDF``
     - empty: no cell delays; a file: its delays on ``bpr_top`` (``occ-netlist`` only)

Scan flush
----------

The testbench ``scan_flush_tb`` pulses ``rst_n`` in ``func``, sets
``test_mode``, raises ``scan_en`` three ``tclk`` cycles later and starts the
shift one cycle after that.
``tclk`` runs at 40 ns, and ``sclk`` (7.5 ns) and ``cclk`` (10 ns) run free
throughout.
Every ``tclk`` cycle, 16 ns after the rising edge, it drives a new random
bit into each of the eight ``scan_in`` pins, and it reads ``scan_out`` 1 ns
before the next rising edge.

``scripts/scan_chains.py`` reads both chain maps, replaces each column entry
by the column's own chain, and gives each chain its length and the number of
``tclk`` rising edges after which a bit reaches ``scan_out``.
The number follows from the clock edge of each flop in the chain.
A chain of rising-edge flops shows a bit after as many edges as it has flops.
Chain 0 starts with the 33 falling-edge ADC capture flops, which take the bit
on the falling edge of the cycle in which it is driven, so that chain shows
it one edge earlier than its length.

The check passes when every bit read from every chain equals the bit driven
that number of cycles before, with no unknown value, and when ``scan_out``
is 0 in every cycle read with ``scan_en`` low, before and after the shift.
The fault target makes two copies of the top's netlist.
The first cuts the link into entry 200 of chain 1 (its scan input tied
to 0).
The second swaps the scan inputs of entries 100 and 105 of chain 3.

Release 1.3 clocks most registers through clock gates (``sg13g2_slgcp_1``).
Each gate's ``SCE`` takes ``scan_en``, so every gate is open in ``shift``
and its registers shift with the chain.
The same testbench and chain maps flush them.
``make scan-gated-chains`` follows each gate's output through buffers and
inverters in the top's and the column's netlists and fails unless every
flop behind a gate is on a chain, or where a level has no such flop.
``make scan-gated-chains-bad`` drops the first flop from a copy of the
column's chain map, which must fail.
``make scan-flush-gate-bad`` ties ``SCE`` of one gate to 0 in a copy of the
routed top: the first gate in the netlist whose flops are on a chain.
Its flops then shift only where their functional enable opens the gate, and
the flush must fail on that gate's chain.

X check
-------

The testbench ``xcheck_tb`` holds ``test_mode`` and ``scan_en`` at 0 and
starts from unknown state.
``rst_n`` falls 0.1 ns into the run, before the first clock edge, and rises
40 ns later, the minimum that the Interface page gives under Resets.
``sclk`` and ``cclk`` run free, the ADC port carries random samples and one
``adc_rev`` marker, and ``m_axis_tready`` is 1.
After reset the testbench reads all ten registers once and then leaves the
block idle for 600 ``cclk`` cycles.

From the moment ``rst_n`` falls, on every falling edge of ``cclk``, the
check requires known values on ``reg_ack``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``scan_out``, on ``reg_rdata`` while ``reg_ack`` is 1,
and on ``m_axis_tdata`` while ``m_axis_tvalid`` is 1.
It also requires an acknowledge of each read within 70 ``cclk`` cycles.
The same testbench runs on the RTL and on the netlist.

Reset falls before the first clock edge on purpose.
In the RTL, a clock edge while ``rst_n`` is unknown makes ``if (!rst_n)``
take its else branch, which loads a flop that has no reset and hides the
fault that this check looks for.
The fault target applies ``tests/netlist/reg_ack_without_reset.patch`` to a
copy of the RTL, which removes the reset of ``reg_ack``.

Clock controllers
-----------------

The testbench ``occ_netlist_tb`` runs ``sclk`` at 7.5 ns, ``cclk`` at 10 ns
and ``tclk`` at 40 ns, all free-running, with ``sclk`` and ``cclk`` started at
a given offset from ``tclk``.
It watches four clock pins: the output of each controller's multiplexer
(``u_occ_sclk.u_mux.u_cell`` and ``u_occ_cclk.u_mux.u_cell``, pin ``X``) and
one flop clock pin per domain.
``scripts/clock_probes.py`` finds that flop by following the controller's
output through buffers and inverters to the deepest rising-edge flop, so
that a routed netlist is observed at the end of its tree.
The walk stops at clock gates, so the leaf is a free sink.
After reset and four shift cycles every valid is 0, so every clock gate of
release 1.3 is closed in capture, and a leaf behind a gate would see no
capture pulse.
The script prints the leaf and the number of gates on the tree that it does
not follow.
In the placed netlist the flop hangs on the controller's output net.

Every high phase must be a whole functional or test pulse, within 1 ps of
the source clock's high phase (3.75 ns, 5 ns or 20 ns), and every low phase
must be at least the domain's functional half period.
No clock pin may be unknown once the checking starts, two ``tclk`` cycles
after reset.
With an SDF file the allowed difference is 100 ps, to leave room for the
tree's unequal rise and fall delays.

The sequence follows the test protocol of the specification's Clocks, modes
and resets section.
Pulses are counted in windows that start and end where no pulse is open.
A ``func`` window starts and ends 0.2 ns before a rising edge of the
functional clock.
The other windows end 10 ns after the first falling edge of ``tclk`` that
follows a change of ``test_mode`` or ``scan_en``, except the last capture,
which ends where ``test_mode`` falls.

.. list-table::
   :header-rows: 1

   * - window
     - expected in each domain
   * - ``func`` after reset, 6 ``tclk`` cycles
     - one whole pulse for every rising edge of the functional clock
   * - ``test_mode`` 1, ``scan_en`` 0
     - no pulse
   * - ``shift``, 4 ``tclk`` cycles
     - one 20 ns pulse for every ``tclk`` pulse, no functional pulse
   * - capture with ``test_dom`` 0, ``scan_en`` low for 4 ``tclk`` cycles
     - two functional pulses on ``sclk``, none on ``cclk``
   * - ``shift``
     - as above
   * - capture with ``test_dom`` 1
     - two functional pulses on ``cclk``, none on ``sclk``
   * - ``shift``
     - as above
   * - capture with ``test_dom`` 0, then ``test_mode`` 0
     - two functional pulses on ``sclk``, none on ``cclk``
   * - return to ``func``
     - no test pulse
   * - ``func`` after test, 6 ``tclk`` cycles
     - one whole pulse for every rising edge of the functional clock

``scan_en`` and ``test_dom`` change a set delay after ``tclk`` rises, inside
its high phase.
A delay of 16 ns is failing case R3 of the design review, where a
multiplexer switched by the raw ``scan_en`` cuts a ``tclk`` pulse to 4 ns.
``make occ-netlist`` makes seven runs.

.. list-table::
   :header-rows: 1

   * - run
     - ``sclk`` offset (ns)
     - ``cclk`` offset (ns)
     - control delay (ns)
   * - 1
     - 0
     - 0
     - 16
   * - 2
     - 1.3
     - 2.5
     - 16
   * - 3
     - 2.9
     - 7.1
     - 16
   * - 4
     - 6.1
     - 3.7
     - 9
   * - 5
     - 0
     - 5.0
     - 9
   * - 6
     - 3.7
     - 5.0
     - 3
   * - 7
     - 5.6
     - 9.9
     - 3

``test_mode`` reaches the enable of each clock gate with no synchronizer.
The testbench therefore moves it at least 1 ns away from every functional
rising edge.
With ``+gate_margin_ps=0`` (``OCC_PLUSARGS``), run 6 with a control delay of
30 ns raises ``test_mode`` at the same instant as a ``cclk`` rising edge, and
the ``cclk`` controller gives a pulse of zero width.
In silicon this is a setup or hold violation at the gate's enable.

The fault target makes two copies of the top's netlist and runs each with
the offsets of run 2.
In the first, the select of ``u_occ_sclk``'s multiplexer is wired to the
``scan_en`` port.
In the second, the flop ``u_occ_sclk.pulse_second`` is removed and its
output tied to 0.

Not covered
-----------

- Scan capture: no check compares captured values with expected ones, and no
  pattern is shifted through the controller flops, which are not scanned.
- The chains are shifted without cell delays, so shift hold is not judged.
  Static timing judges it.
- ``xcheck`` covers idle operation and register reads only. Records and tap
  commands are left to the testbench of the verification section.
- ``xcheck`` starts from an all-unknown state. Random known start states are
  not run.
- A ``test_mode`` change within 1 ns of a functional rising edge (see above).
- Delays: ``occ-final`` runs the routed netlist at the slow and the fast
  corner (see Routed netlists). The typical corner is not run.

Runs
----

The runs below used the placed netlists ``build/bpr_top/place.v`` (MD5
``deb478e5``) and ``build/bpr_acc_col/place.v`` (MD5 ``0519a879``) and
their chain maps, written by the flow of commit ``6a0f217``.
``make netlist-tests`` took 9 s of wall time.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``scan-flush``
     - pass. Chains 0 to 4 hold 751 flops, chains 5 and 6 hold 750, chain 7 (``cclk``) holds 496.
       Chains 1 to 4 each contain one column (350 flops).
       Chain 0 shows its bits after 750 edges, the others after their length.
       1007 shift cycles, 2306 bits compared, 0 mismatches, ``scan_out`` 0 in 19 cycles with ``scan_en`` low.
   * - ``scan-flush-fault``, cut link
     - fails as required: 131 mismatches on chain 1, the first at cycle 752.
   * - ``scan-flush-fault``, swapped links
     - fails as required: 120 mismatches on chain 3.
   * - ``xcheck``
     - pass on the RTL and on the netlist. 664 ``cclk`` cycles and 886 ``sclk`` cycles, 10 reads, no unknown value.
   * - ``xcheck-fault``
     - fails as required: ``reg_ack`` unknown at the 6 checks from 11.3 ns to 61.3 ns.
   * - ``occ-netlist``
     - pass in all 7 runs, 10 windows and 3 captures each.
       Narrowest high and low phases 3.750 ns on ``sclk`` and 5.000 ns on ``cclk``, at both pins.
   * - ``occ-netlist-fault``, raw ``scan_en`` select
     - fails as required: high phases of 4.000 ns at the switch into ``shift`` and 16.000 ns at the switch into capture, 18 errors.
   * - ``occ-netlist-fault``, no second pulse flop
     - fails as required: 1 functional pulse in each ``sclk`` capture, 4 errors.

An SDF file of the placed top, with parasitics estimated from placement at
the slow corner, was annotated in a trial (31,115 of 31,115 cells matched).
``occ-netlist`` fails on it, as it must.
With no clock tree, ``u_occ_sclk``'s multiplexer drives every ``sclk`` flop
and its delay is 28.9 ns, so no ``sclk`` pulse reaches the flops.
That file is no valid input for this check, which waits for the routed
netlist's own SDF file.

Routed netlists
---------------

``make scan-flush xcheck occ-netlist`` with ``TOP_NETLIST`` and
``COLUMN_NETLIST`` set to the routed ``final.v`` of both levels (layouts of
23:54 and 23:48 UTC, made by the flow of commit c98a9b6)
passes: 8 chains, 1005 shift cycles and 2306 bits compared; 664 ``cclk``
cycles with no unknown value; 7 controller runs.

``make occ-final`` writes ``build/bpr_top/final.sdf`` from the routed top
(parasitics extracted at the slow corner, clock trees propagated) and runs
the controller check with it.
The simulator matched all 32,901 cells and applied 120,506 of 120,770 cell
delays; 264 entries were not applied and are not examined here.
All 7 runs pass.
The narrowest phases seen were 3.744 ns high or low at the ``sclk``
controller's output and 3.732 ns at an ``sclk`` leaf, 4.986 ns at the
``cclk`` output and 4.995 ns at a ``cclk`` leaf, against half periods of
3.75 ns and 5.0 ns and a tolerance of 0.1 ns.
That SDF file held 0 for the arcs that ``func`` holds constant, those of
``tclk`` among them, so the ``tclk`` paths ran with no delay.

``scripts/write_sdf.tcl`` now works out those arcs as well.
On the next layout, with 0 on the ``tclk`` arcs, the controllers' select
flops switched 1 ps before ``tclk`` fell at the multiplexers, and both
multiplexer outputs gave a 1 ps pulse at each switch into ``shift``.
With the arcs in place, that pulse is gone, and the ``cclk`` leaf shows
``tclk`` pulses up to 105 ps shorter than 20 ns, beyond the tolerance of
0.1 ns.
``occ-netlist`` prints the pulses and the narrowest phases of every window
at every probe, and runs every phasing before its verdict.
``make controller-results`` writes the Clock controller results page from
those logs, with the run and the layout's commit that it reports.

Both corners
~~~~~~~~~~~~

A runt at a mode switch is a race between a select and a clock, and either
corner can lose it, so ``make occ-final`` runs all seven phasings at the slow
and at the fast corner.
Each corner has its own SDF file, written in ``func`` with the ``tclk`` arcs
worked out.
The slow file takes the slow cells (1.08 V, 125 C) and the router's
extraction, as before.
The fast file takes the fast cells (1.32 V, -40 C) and sign-off's
parasitics at minimum RC.
Its session fails when a loaded net has no parasitics in that file, so a
sign-off folder of another layout cannot give it.
Every run of both corners is made before the verdict, and a failed run of
either corner fails the target.
Each corner's logs go to their own folder, with the corner in their inputs
file.
``make controller-results`` needs the logs of both corners and fails on a
set that lacks one.
``make controller-results-bad`` sees two log sets fail: a ``slow`` log cut
short after its fifth window, and a set with no ``fast`` logs.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``TOP_BUILD``
     - ``build/bpr_top``, the routed top with ``final.odb`` and ``final.v``
   * - ``TOP_SIGNOFF``
     - ``build/signoff/bpr_top``, the top's whole sign-off run
   * - ``OCC_NETLIST``
     - ``$(TOP_BUILD)/final.v``
   * - ``OCC_COLUMN_NETLIST``
     - ``build/bpr_acc_col/final.v``
   * - ``FINAL_SDF_SLOW``
     - ``$(TOP_BUILD)/final.sdf``
   * - ``FINAL_SDF_FAST``
     - ``$(TOP_BUILD)/final_fast.sdf``
   * - ``FINAL_SPEF_FAST``
     - ``$(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef``

An ECO'd top is run with ``make occ-final TOP_BUILD=build/bpr_top_eco
TOP_SIGNOFF=build/signoff/bpr_top-eco``.

Run r22 ran ``make occ-final`` at commit b2958c4 on the release build
(layout of commit b4dd331, run r19), with ``TOP_SIGNOFF=build/so_select``,
the sign-off parasitics of that layout (``signoff run signoff/bpr_top.toml
--only parasitics,slack``).
It took 20.6 s of wall time, both SDF files included.
The slow SDF file is the same file as r19's (MD5 ``eaf17f8c``).
All 7 runs pass at each corner.
At fast the simulator matched 30,889 of 30,889 cells and applied 118,603 of
118,867 cell delays, as at slow.

.. list-table::
   :header-rows: 1

   * - probe
     - slow, narrowest high / low (ns)
     - fast, narrowest high / low (ns)
     - fast, ``shift`` windows, high / low (ns)
   * - ``u_occ_sclk`` output
     - 3.752 / 3.748
     - 3.753 / 3.747
     - 20.009 / 19.991
   * - ``sclk`` leaf
     - 3.727 / 3.773
     - 3.751 / 3.749
     - 20.007 / 19.993
   * - ``u_occ_cclk`` output
     - 5.017 / 4.983
     - 5.010 / 4.990
     - 20.009 / 19.991
   * - ``cclk`` leaf
     - 4.988 / 5.012
     - 5.002 / 4.998
     - 20.001 / 19.999

The slow ``shift`` windows give 20.017 / 19.983 ns at the ``sclk`` output
and 19.991 / 20.009 ns at the ``cclk`` leaf, as in run r19.
The fast corner's phases lie closer to the source clocks' than the slow
ones.
No run at either corner shows a runt or a cut pulse.
The Clock controller results page gives every run and window at both
corners.

Release 1.3's top
~~~~~~~~~~~~~~~~~

``make lp-checks`` runs the same checks on release 1.3's routed top and column.
On the layout of commit 06f8b15 (top netlist MD5 ``97584941``, column ``fe819008``):

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``scan-gated-chains``
     - pass: 2,171 flops behind 39 gates at the top and 344 behind 61 gates in the column, all on a chain
   * - ``scan-gated-chains-bad``
     - fails as required: the column's first flop off its chain map
   * - ``scan-flush``
     - pass: 8 chains, 1,006 shift cycles, 2,307 bits compared
   * - ``scan-flush-gate-bad``
     - fails as required: ``SCE`` of ``u_acc_feed.u_mom_tag_gate.u_cell`` at 0, 30 flops on chains 4 and 5, 250 mismatches
   * - ``xcheck``
     - pass on the RTL and on the netlist: 664 ``cclk`` cycles, 10 reads
   * - ``occ-final``
     - pass in all 7 runs at slow and at fast; the ``sclk`` leaf ``u_front.align_data[12]`` lies after 11 buffers with 39 gates on the tree not followed, the ``cclk`` leaf after 6 buffers
