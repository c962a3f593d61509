r49_meco_metal_only: release 1.4.1 made in metal and via layers only on release 1.4's routed base
====================================================================================================

The change
----------

``STATUS`` [6] ``addr_error`` and ``ID`` revision 0x03 (interface page), as ``meco/addr_error.patch`` on release 1.3's
copy (``make meco-src``); the patched RTL's synthesis (``make meco-synth``, 26,865 cells, 4,509 registers) is proved
equal to the patched RTL (``make meco-eqcheck``: EQUIVALENT; its bad case NOT-EQUIVALENT).

Stages
------

``make meco-final`` on run r48's base (commit 4767bbf's stages, the plan's mapping of that commit):

- plan (``scripts/meco_delta.py``): 7 base nets reused, each found and proved by its truth table over the register
  port's flops (``not_accept``, ``read_load``, ``status_decode``, ``status_clear``, ``read_id``, ``a01_zero``,
  ``a67_zero``); delta before mapping 1 flop and 14 gates (3 ``a21oi_1``, 4 ``inv_1``, 1 ``mux2_1``, 3 ``nand2_1``,
  3 ``nor2_1``), each on the nearest unused spare of its type to the register port's centre (clusters
  ``spare_x05y02``, ``spare_x05y03`` and ``spare_x04y02``); the new flop ``spare_x05y02_sdfrbp_1_1``, its gate opened
  by ``GATE`` on the cluster's tie-high, its sibling's clock pin on the tie-low, joined to the ``cclk`` chain before
  ``tap_hi[31]`` (chain 7: 492 flops);
- netlist: 50 pins moved, 16 nets created, 37 nets to route, 16 spare output blockages lifted, no cell changed;
- before any route, the ECO'd netlist against the patched RTL's synthesis (``make meco-equivalence``): EQUIVALENT;
  the plan with the ``set`` gate's ``B1`` on the ``STATUS`` decode (``make meco-equivalence-bad``): NOT-EQUIVALENT;
- held route: 37 nets routed with 33,481 nets held as fixed metal; global route inserted 2 jumpers on 2 nets; 0 router
  violations, 0 antenna violations; held check against the base's DEF: 33,483 nets byte for byte, 21 base nets routed
  again, 16 new, 0 held nets changed; every used spare pin had a free landing, so no other base net was routed to free
  one;
- final: 0 antenna violations, 0 DRC violations, 0 wiring faults; held check again on the final DEF.

Sign-off
--------

The ``nets_rerouted`` goal, 37, came from the held check's count before this run.
``signoff run signoff/bpr_top_sp_meco.toml -j 8 --record``, 00:24 to 00:57 UTC on December 25, 2026::

    SIGNOFF PASS bpr_top_sp_meco: 32 passed; not applicable: rebuilt, record

- ``frozen`` against release 1.4's routed DEF: 0 changes in base layers, ports, pins, pin order and outline;
  ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` 0; ``nets_rerouted`` 37 (goal at most 37);
- ``equiv`` against the patched RTL's synthesis: 4,511 of 4,511 registers; ``rtl`` against the patched RTL: 4,520 of
  4,520 registers;
- power 62.313 mW in the window (goal 63.4 mW; base 62.299 mW), setup +0.908 ns, hold +0.109 ns, IR 0.096%;
- ``clocks``: 4,511 clock pins in ``func``, the base's 4,510 and the new flop;
- bench 12 runs with ``addr_error``, 29.6 s of RTL simulation; ``gatesim`` 24 of 24; faults 18 of 18;
- mutants 28 of 30 and 20 of 20; survivors 11 (``moved > TAP_MAX`` bit 4 stuck at 0 in the LMS unit) and 12
  (``mom_sums`` without reset), both proved to change no output by ``make meco-survivor-proofs`` with bad twins;
- ``electrical`` PASS, but its worst slew was the delta's: 2.39 ns at slow against the 2.507 ns limit, at
  ``spare_x05y02_nand2_1_1/B`` on ``a67_zero``, which a ``nor2_1`` at the north pins drives 860 um to the cluster by
  the register port's centre.
  ``addr_q[7:4]`` and their decode sit at the north pins, ``addr_q[3:0]`` and the rest of the port 230 to 900 um south.

Own checks
----------

``make meco-checks`` on this layout: clock report PASS at slow, fast and typical in every mode (``cclk`` 517 walked
sinks, the new flop timed, 12 ``cclk`` and 50 ``sclk`` spare flops behind closed gates), flat timing PASS, spare scan
(4,546 scan flops, 4,483 on a chain, 62 behind closed gates, 1 with the clock pin tied) and its bad cases, scan flush
(chain 7 of 492 flops: SCAN FLUSH PASS), four-state check, controller simulation, select timing and its bad cases,
stricter antennas, floorplan (the base's), spare access: pass.
The changed paths (``changed-paths``): 37 nets, 31 with timed paths, none negative in any mode at slow and fast; the
worst setup +3.684 ns at slow (``addr_q[6]`` to ``reg_rdata[8]``), the worst hold +0.177 ns at fast (``tap_hi[29]`` to
the new flop's ``SCD``); its bad case fails.
One bad case passed: release 1.3's flush fault ties ``SCE`` of the first gate with chained flops, which here is the
opened spare gate, whose ``SCE`` is on its tie already and whose ``GATE`` is high.
``scan-flush-spare-gate-bad`` (commit ee82d53) takes the first gate whose ``SCE`` is on no tie, and fails as it must
on chain 4.

Next
----

The slew at the delta's ``nand2`` is a weak point that the limit would let through.
Commit 4d2e494 maps each gate to the nearest spare to the middle of its inputs' drivers (and of its flop, for a gate
that drives a ``D`` pin).
On the same base the route then takes 40 nets (24 of the base's, 16 new; the goal follows that count), no router or
antenna violation, and ``signoff run ... --only electrical,frozen,goals`` gives the SRAM's 0.326 ns as the worst slew
at slow, ``nets_rerouted`` 40 and every frozen figure 0.
That layout is signed off in the clean run of nine configurations.

Worst paths
-----------

Worst paths of bpr_top_sp_meco, run r49 (scripts/worst_paths.py on its sign-off folder)

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - start
     - end
   * - ``func``
     - slow
     - setup
     - +1.128
     - ``u_acc_feed.mom_sums[16]$_DFF_PP0_``
     - ``u_moments.run_val[5]$_DFFE_PP0P_``
   * - ``func``
     - slow
     - hold
     - +0.325
     - ``u_occ_cclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_cclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``func``
     - fast
     - setup
     - +0.908
     - ``adc_rev``
     - ``u_front.capture_rev$_DFF_NP0_``
   * - ``func``
     - fast
     - hold
     - +0.109
     - ``u_occ_cclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_cclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``shift``
     - slow
     - setup
     - +1.769
     - ``test_dom``
     - ``u_occ_cclk.dom_q$_DFF_NN0_``
   * - ``shift``
     - slow
     - hold
     - +0.325
     - ``u_occ_cclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_cclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``shift``
     - fast
     - setup
     - +2.471
     - ``test_dom``
     - ``u_occ_cclk.dom_q$_DFF_NN0_``
   * - ``shift``
     - fast
     - hold
     - +0.109
     - ``u_occ_cclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_cclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``capture``
     - slow
     - setup
     - +1.128
     - ``u_acc_feed.mom_sums[16]$_DFF_PP0_``
     - ``u_moments.run_val[5]$_DFFE_PP0P_``
   * - ``capture``
     - slow
     - hold
     - +0.325
     - ``u_occ_cclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_cclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``capture``
     - fast
     - setup
     - +0.908
     - ``adc_rev``
     - ``u_front.capture_rev$_DFF_NP0_``
   * - ``capture``
     - fast
     - hold
     - +0.109
     - ``u_occ_cclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_cclk.u_dom_sync.stage2$_DFF_PN0_``
