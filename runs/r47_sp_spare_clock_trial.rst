r47_sp_spare_clock_trial: the spare clock trial, one cluster in each domain on release 1.3's top
=================================================================================================

Question
--------

A spare flop's clock in the base: a closed spare clock gate per cluster, which an ECO opens by moving ``GATE`` to the
cluster's tie-high, or a clock pin tied low, which an ECO moves onto a free pin of a nearby leaf of the tree
(design review R30 and R31).
Sign-off judges a spare register only on a routed layout, so the trial is a routed layout judged by the whole
sign-off and the project's own checks, before the full base.

Layout
------

``make final-bpr_top_sp_trial`` (commit 55aa410's ``flow/sp/spares.tcl``, plan ``trial``, 150 um tiles), in its own
build folder ``build/bpr_top_sp_trial``:

- release 1.3's placed top (``build/bpr_top_lp/place_dp.odb``) with two clusters, then release 1.3's clock tree, route
  and repair stages unchanged;
- ``spare_x06y03`` (``cclk``): the tile that holds the register port's flops' centre, 67.0 um from it;
- ``spare_x09y08`` (``sclk``): the ``sclk`` tile with logic farthest from the ``sclk`` controller, in the north strip;
- in each cluster flop ``_0`` sits behind the cluster's spare gate (``GATE`` and ``SCE`` on the tie-low) and flop
  ``_1`` has its clock pin on the tie-low;
- 34 cells, 609.6 um2; starting utilization 53.64% with the spares, 53.62% without;
- route: 0 router violations, 0 antenna violations; repair round: setup +0.805 ns and hold +0.111 ns at fast
  (``timing_eco.rpt``).

The spare pin access check that the base uses came from this layout: without blockages 4 spare outputs had a
``Metal2`` wire of another net over every landing (``make spare-access`` on the first trial layout).
A blockage over each output pin's whole box then shut in neighbouring inputs (47 router violations).
The layout that sign-off judged carries one ``Via1`` pad of blockage on each open output: 110 of 110 spare signal pins
keep a free landing.
The base's later rule, which puts the pad on a shape that holds a whole cut, moves some of the trial's pads; the
trial's layout was not built again with it.

Sign-off
--------

``signoff run signoff/bpr_top_sp.toml -D build=build/bpr_top_sp_trial --out build/signoff/bpr_top_sp_trial -j 8``,
23:32 to 23:56 UTC on December 24, 2026::

    SIGNOFF FAIL bpr_top_sp (not signed off): 32 passed; failed: record; not applicable: rebuilt

``record`` fails because ``runs/signoff.csv`` has no row of the configuration's name; a trial takes none.
Power 61.875 mW (``func``, typical, four columns), setup +0.866 ns, hold +0.103 ns.

What each check said of the spare registers:

- ``equiv``: PASS, 4,510 of 4,510 registers' next states, 4,508 clocks and resets proved against release 1.3's
  ``synth.v``, the counts of run r45's release 1.3 top: the spare flops, whose outputs are open, are not among them.
- ``rtl``: PASS against release 1.3's RTL.
- ``structure``: PASS, no constant output, unread input or undriven net flagged.
- ``clocks``: PASS; its tree count in ``func`` is 4,510 clock pins, run r45's count, so no spare flop is counted,
  neither behind the closed gate nor with the tied clock pin.
- ``constrained``: PASS, with a note: the 4 spare flops' ``RESET_B`` are timed in no mode.
  The tie holds the closed gate's output, so no spare flop takes a clock edge in the timer.
- ``electrical``: PASS; tie nets are constants, which the fanout check leaves out.

Own checks
----------

``make sp-checks SP_TOP_BUILD=build/bpr_top_sp_trial SP_TOP_SIGNOFF=build/signoff/bpr_top_sp_trial
SP_CHECKS_OUT=build/sp_trial_checks``:

- spare scan check: 4,486 scan flops, 4,482 on a chain, 4 left out by structure (2 behind closed gates, 2 with the
  clock pin tied); both bad cases fail.
- scan flush: SCAN FLUSH PASS, 8 chains, 2,327 bits; the ``SCE``-tied gate bad case fails.
- four-state check, controller simulation (14 runs at slow and fast), flat timing with the four columns, stricter
  antennas, floorplan check (53.64% with spares) and spare access with its bad case: pass.
- select timing: FAIL in ``switch`` at slow, ``scan_en`` setup at the controllers' ``sel_q`` flops -2.928 ns (run r45:
  +0.506 ns); its three bad cases fail as they must.
  The spare flops' ``SCE`` loads change the ``scan_en`` tree that release 1.3's stages rebuild: the branch to ``sel_q``
  runs through 16 single buffers (run r45: 7).
  The base, with 64 spare flops on ``scan_en``, passes with +2.150 ns at slow and +2.682 ns at fast (run r48), so the
  margin of this path follows the rebuilt tree's shape, not the count of loads; ``make sp-checks`` judges it on every
  spare level.
- clock report: FAIL in every mode and corner, ``1 sinks have no single clock`` in each domain, at the flop behind the
  closed gate (``spare_x06y03_sdfrbp_1_0``, ``spare_x09y08_sdfrbp_1_0``).
  The tied flops are no sinks of the walk and pass.
  Run again with ``MEASURE_CLOSED_GATES=1`` (below): PASS in every mode at slow, fast and typical, one sink a domain
  listed as behind a closed gate.

Leaves
------

From the trial's routed DEF (``clkbuf_leaf_*`` nets):

- 712 leaf buffers; 234 of them drive 8 sinks, the fanout limit;
- the nearest ``cclk`` leaves to ``spare_x06y03`` hold 4, 6 and 7 sinks, 46 to 54 um away;
- the nearest ungated ``sclk`` leaf to ``spare_x09y08`` is 323 um away; the leaves in the north strip are behind the
  FIFO's functional clock gates.

Decision
--------

A spare clock gate per cluster, for both flops:

- sign-off accepts either scheme, with the same note on the spare flops' resets;
- with the gate, the ECO moves a data pin (``GATE`` to the cluster's tie-high), and the flop's clock net, from the
  gate, is routed in the base; the gate is a leaf of the tree, reached earlier by its own delay, as release 1.3's gates
  of six registers or fewer are;
- a tied clock pin needs a free leaf pin near each cluster, and in the north strip the nearest ungated leaf is 323 um
  away; reserving one would change release 1.3's tree plan;
- cost: 30.84 um2 a cluster, and a closed gate's clock pin power.

What the gate costs in the project's checks: the clock report reaches the flop behind a closed gate and finds no
clock, as the scan check found it on no chain.
The scan check already leaves such a flop out by its structure; the clock report now does the same on a spare level
(``MEASURE_CLOSED_GATES=1``, commit 2526e86), with a bad case in which the same gate, held closed by case analysis on
``scan_en`` instead of ties, fails.
Release 1.3's checks do not set it, so their reports are as before.
