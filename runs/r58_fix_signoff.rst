r58_fix_signoff: release 1.5's top laid out and signed off
==========================================================

Run on the main build folder, December 25, 2026: the layout of commit 25aa542's source (``make final-bpr_top_fix``),
its whole sign-off and its own checks. Release 1.3's column is run r57's build and sign-off.

Layout
------

- Synthesis: 27,209 cells, 4,587 registers (release 1.3's top: 26,755 and 4,508).
- Starting utilization 53.90% without spares, 54.24% with release 1.4's 32 clusters (544 cells, 9,754.2 um2,
  0.339 points of the core).
- Release 1.3's clock tree stage: the banks' gate buffer is no leaf; ``sclk`` latency at slow 2.148 to 2.571 ns
  after the tree (``clocks_cts.rpt`` of layout 2; layout 3 is the same tree stage on the new netlist).
- Route: 520 antenna diodes at the columns' edges, 0 antenna violations; repair round: setup +0.934 ns at slow,
  +0.756 ns at fast, hold +0.326 ns at slow, +0.109 ns at fast (``timing_eco.rpt``).

Sign-off
--------

``signoff run signoff/bpr_top_sp_fix.toml -j 8 --record``, 17:45 to about 18:20 UTC::

    SIGNOFF PASS bpr_top_sp-fix: 32 passed; not applicable: rebuilt, record

Figures (``func``, the worst of every mode and corner unless named):

- power 61.835 mW in the acquisition window with four columns (goal 63.4 mW; release 1.4.1, run r51: 62.309 mW);
- setup +0.800 ns (``adc_data[3]`` to ``u_front.capture_data[3]`` at fast), +0.981 ns at slow (``resync`` to
  ``u_tap_odd`` ``A_DIN[14]``); hold +0.109 ns at fast, +0.326 ns at slow;
- static IR drop 0.088% (VDD and VSS);
- clock slew at typical 80.6 ps; 4,589 clock pins in ``func``; port skew in ``shift`` at slow 0.884 ns (limit 1.2 ns);
- cell area 580,380 um2, wire 2,102,200 um, 0 router violations;
- bench 12 of 12 runs, ``slot_period_cycles`` 4, FIFO headroom 7 records; coverage 100% of lines and branches;
- gate-level simulation 24 of 24 (synthesized and routed netlists, four start states each);
- mutants 28 of 30 (93.3%) and 20 of 20 in control logic; survivors 13 (``mom_sums`` never reset) and 20
  (``u_rst_bank.stage3`` stuck at 1), answered in the design review;
- faults 21 of 21, the release's three among them; frozen: ports, pins, pin order and outline as release 1.1's.

``--record`` wrote the configuration's row to ``runs/signoff.csv``.

Own checks
----------

``make fix-checks`` on the same build (the sign-off's parasitics), 17:46 to about 18:05 UTC: every check and bad case
passes but ``check-floorplan-sp``, which fails on the start with spares: ``FAIL utilization: 0.542 at start, the
target is 0.53 within 0.01`` (design review R37). Figures:

- clock report, every mode: ``sclk`` insertion 2.622 ns at slow and 1.139 ns at fast, skew 0.268 ns at slow over
  5,540 sinks; ``cclk`` 2.109 ns at slow, skew 0.158 ns in ``func`` and 0.387 ns in ``shift`` over 517 sinks; 52
  ``sclk`` and 12 ``cclk`` spare sinks behind closed gates left out by structure;
- flat timing passes in every mode at slow and fast; it ran before the sign-off had written ``report.json``, so its
  comparison with sign-off printed "no report" and was left out (run r59 makes it: equal); scan flush of 8 chains, 2,344 bits; four-state check, controller
  simulation, select timing and its three planted faults, stricter antennas (no finding), spare scan, spare access
  and their bad cases pass.

The tests of the release on the same source: ``make fix-tests`` passes (three benches), ``make fix-tests-before``
fails both defect tests on release 1.4.1's source by the defects, ``make fix-survivor-proofs`` prints PROOFS PASS.
