r61_fix151_layout_signoff: release 1.5.1's top laid out and signed off
======================================================================

Run on the main build folder, December 25, 2026: release 1.5.1's source (commit ebc96d6: release 1.5's patch, then
``fix/tag_ring_depth_and_gate_enable.patch``), its layout (``make final-bpr_top_fix``), its whole sign-off and its own
checks. Release 1.3's column is the build of the session before (run r59's files).

Why
---

Two defects of release 1.5, each with a failing test on release 1.5's source:

- ``resync_records_tb``: a window closed by a marker held for 2 or 3 cycles, or by markers 2 or 3 cycles apart,
  loses its last whole slot's record in 6 of 11 cases; in its place comes a later window's slot 0, for example
  ``record 511 is slot 0 win_seq 21 turn 25 flags 0010, want slot 511 win_seq 18 turn 22`` (marker held 3 cycles,
  on time). Cause: the moment unit's tag ring holds 3 tags for a delay of 8 cycles, the feed's 2 for 4, and a marker
  held high gives a slot start in every cycle.
- ``bank_gate_tb``: the banks' gate enable moves off an ``sclk`` edge at all 76 phases of a fall of ``rst_n``
  (``the gate's enable moved 76 times off a rising edge of its clock over 76 resets``), and E1 reaches no bank.

Mends: 4 and 8 entries, and the gate's enable ``test_mode | stage1 | ~stage3``. Both benches pass on release 1.5.1's
source, with release 1.5's four (``short_first_turn_tb``, ``bank_reset_tb``, ``bank_clock_tb`` with E1 passing) and
``tag_ring_tb``.

Layout
------

- Synthesis: 28,134 cells, 4,801 registers (release 1.5: 27,209 and 4,587); flat timing estimate met by 0.16 ns.
- Floorplan: starting utilization 54.58% on the kept outline (release 1.5: 53.90%).
- Spares, first attempt: release 1.4's tile rule at 30% fill gave 34 clusters, ``spares.tcl, 510 spares: 10363.9 um2
  of spares, over the budget of 0.35 points of the core (10069.0 um2)``; the stage stopped. The tiles' fills from the
  placed DEF: 34 tiles at 30% or more, 33 at 31%, 30 at 32%; tiles (4,1) and (4,2), at 30.7% and 31.1%, are two of the
  seven near the register port. At 32%: 30 clusters, 510 cells, 9,144.6 um2 (0.318 points), 54.90% with spares, five
  clusters within 150 um of the register port.
- Route: 530 antenna diodes at the columns' edges, 0 antenna violations; repair round: setup +1.090 ns at slow,
  +0.868 ns at fast, hold +0.323 ns at slow, +0.108 ns at fast (``timing_eco.rpt``). The layout took about six minutes.

Sign-off
--------

``signoff run signoff/bpr_top_sp_fix.toml -j 8`` (the configuration of commit ebc96d6 without survivor 14's fault,
which was added after the run's draw), 21:50 to about 22:21 UTC::

    SIGNOFF FAIL bpr_top_sp-fix (not signed off): 32 passed; failed: record; not applicable: rebuilt

``record`` fails on the figures that the mends move: ``cell_area_um2`` 600,677 against 580,380 recorded,
``synth_cells`` 28,128 against 27,203, ``timed_endpoints`` 35,158 against 33,642, ``wire_length_um`` 2,219,619
against 2,102,200, ``excepted_endpoints`` 1,508 against 1,514. Run r62 records them. Figures:

- power 62.578 mW in the acquisition window with four columns (goal 63.4 mW);
- setup +0.928 ns at fast, +1.039 ns at slow; hold +0.108 ns at fast, +0.322 ns at slow;
- static IR drop 0.110%; clock slew at typical 101.7 ps; port skew 0.816 ns;
- bench 17 of 17 items, coverage 100% of lines and branches, gate-level simulation 24 of 24;
- mutants 26 of 30 (86.7%) and 20 of 20: survivors 12 (bit 4 of ``moved``), 13 (``mom_sums`` never reset),
  14 (``u_moments.u_tags.entry[122]`` inverted, new) and 20 (``u_rst_bank.stage3`` stuck at 1);
- faults 23 of 23, among them release 1.5.1's (moment ring of three entries, release 1.5's gate enable);
- frozen: ports, pins, pin order and outline as release 1.1's.

After the run: ``tag_ring_tb`` fails on survivor 14's change planted as a fault (``moment ring read at cycle 14 gives
3d386754a, the tag written 8 cycles before is 3d396754a``); ``resync_records_tb`` passes on it. A feed ring of three
entries (planted the same way) fails no bench, so it is not a fault of the configuration.

The survivor proofs first ended UNKNOWN (``fix_mom_sums_held``, ``fix_mom_sums_plain``: induction failed at step 0):
the moment unit's state is 807 bits without the ring and 1,085 with it, over the miter's 1,024-bit probe, so its first
bits dropped out of the comparison. With a 2,048-bit probe both pass (47 s and 41 s) and the bad twin fails.

Own checks
----------

``make fix-checks`` on the same build, about 22:12 to 22:36 UTC: every check and bad case passes but
``check-floorplan-sp``, which stopped on its first line, the start without spares (54.58%, whose own check failed
under ``pipefail``); commit 3916ed4 makes that line a figure only. The same check with spares then gives ``OPEN
utilization: 0.549 at start (54.90%)``, listed in ``signoff/pending``. Figures:

- clock report: ``sclk`` insertion 2.568 ns at slow, 1.135 ns at fast, skew 0.293 ns at slow over 5,750 sinks (48
  behind closed spare gates left out by structure); ``cclk`` 2.084 ns at slow, skew 0.314 ns in ``func`` and 0.295 ns
  in ``shift`` over 517 sinks;
- flat timing passes in every mode at slow and fast; scan flush of 8 chains, 2,370 bits; four-state check, controller
  simulation, select timing and its planted faults, stricter antennas (no finding on either GDS), spare scan, spare
  access (1,650 pins) and their bad cases pass.

``make fix-check-floorplan``: the column passes, the top is ``OPEN`` at 54.58% under its row;
``make fix-check-floorplan-pending-bad`` fails as expected on a missing row, a row with another figure and a row
without a miss.
