Releases
========

Release 1.5.1, the tag rings' depth and the banks' gate enable
--------------------------------------------------------------

Release 1.5.1 (``bpr_top_sp-fix``) is release 1.5 with two defects of release 1.5's mends mended (specification,
Releases 1.5 and 1.5.1): a record lost when resynchronizations come close together, and the banks' clock gate taking
the fall of ``rst_n`` on its enable.
Its RTL is release 1.5's with the patch ``fix/tag_ring_depth_and_gate_enable.patch``: tag rings of 4 and 8 entries,
and the gate's enable from the bank reset's flops. Its bench takes the locked bench's bank watch.
Its top is laid out anew with release 1.4's spare plan at a 32% tile fill; the column is release 1.3's
``bpr_acc_col_lp``, whose files keep run r45's SHA-256.
Releases 1.0 to 1.4.1 carry release 1.5's two defects; release 1.5 carries release 1.5.1's two.

Run r61 lays out and signs off the top on the main build and runs its own checks; run r62, one ``make signoff
SIGNOFF_OPTIONS=--record`` from a clean checkout of 27d26b3, records the moved figures; run r63, one ``make signoff``
from a clean checkout of c79006b, gives SIGNOFF PASS at both levels with ``record`` passing, the own checks passing
with the spare floorplan check open under its row, and the survivor proofs; it fails only on the two rows of
``signoff/pending``. The top's files, equal in all three runs::

    bpr_top_fix/synth.v          0182d60b584cd7a684b1158f2d636b6e2c1ead58a588a0f23d99164de34d2ffa
    bpr_top_fix/final.def        7538eafcf527b0ebc38cf889611ba0c8caeec216292fe9a20e752670988d6924
    bpr_top_fix/final.gds        bc7deb303b3c90fb987e2d985ef60e8bf99acbbec4e8a091fcc68818e22d297d
    bpr_top_fix/final.v          33d728ca8a6f4ef6ede263d9f34dce654e0478a510382d4f510c91e2b6f66af6

.. list-table::
   :header-rows: 1

   * - check
     - ``bpr_top_sp-fix`` (r61)
   * - whole sign-off
     - 32 checks pass; ``record`` fails on the figures that the mends move (cells 28,128 against 27,203 recorded);
       SIGNOFF PASS in runs r62 (recording) and r63
   * - power in the acquisition window, with four columns
     - 62.578 mW (goal 63.4 mW)
   * - worst setup / hold slack, every mode and corner
     - +0.928 ns (fast) / +0.108 ns (fast); +1.039 / +0.322 ns at slow
   * - static IR drop
     - 0.110%
   * - registers, cells
     - 4,801 registers (release 1.5: 4,587), 28,128 cells
   * - mutants, all / control
     - 26 of 30 / 20 of 20
   * - faults
     - 23 of 23; 24 of 24 in runs r62 and r63, survivor 14's among them
   * - own checks (``make fix-checks``)
     - every check passes; the spare floorplan check is open under its row (run r63)
   * - starting utilization without / with spares
     - 54.58% / 54.90%, listed misses against the 52% to 54% band

Release 1.5.1 has no hand-off views yet.
``signoff run --release`` passes (run r64): 32 checks, mutants 26 of 30 and 20 of 20 by the top's bench, faults 24 of
24, record 19 of 19.

Release 1.5, the record tags and the bank reset
-----------------------------------------------

Release 1.5 (``bpr_top_sp-fix`` at commit 1a6e21e) is release 1.4.1's function with two defects of every earlier
release mended
(specification, Release 1.5): the record flags 2 and 3 of a window whose first turn is cut to 1 to 3 cycles, and the
bank words written at a reset.
Its RTL and bench are release 1.4.1's with the patch ``fix/record_tags_and_bank_reset.patch``.
Its top is laid out anew with release 1.4's spare plan; the column is release 1.3's ``bpr_acc_col_lp``, whose files
keep run r45's SHA-256.
Releases 1.0 to 1.4.1 carry both defects. Release 1.5 carries two defects of its own, which release 1.5.1 mends; its
files and figures below are those of commit 1a6e21e. Release 1.5 is not signed off: its start with spares, 54.24%,
is over the floorplan check's band of 52% to 54%.

Run r57 holds the first two top layouts, whose sign-off failed on the banks' clock tree and on the gate-level
simulation from a random start; run r58 lays out and signs off the top that answers both, and runs its own checks;
run r59 is one ``make signoff`` from a clean checkout.
The top's files::

    bpr_top_fix/synth.v          642875227e5ff81385fcd6495c9cc3a41c07444c95c8b0e5f5df4e471896858e
    bpr_top_fix/final.def        59f89d505d69172928fe75ac6483d40c9d71f26bf2284c7676c22f2f17a39369
    bpr_top_fix/final.gds        7e04c1d507a3d8d89af21942bd53f0507fa4444312253bcc954d5a438fea1e27
    bpr_top_fix/final.v          c8742cc5dc77765126c28ae9a3cb5d4dee0007ee362c82ac83d232ffdd540f8c

.. list-table::
   :header-rows: 1

   * - check
     - ``bpr_top_sp-fix`` (r58)
   * - whole sign-off
     - SIGNOFF PASS, 32 checks
   * - power in the acquisition window, with four columns
     - 61.835 mW (goal 63.4 mW)
   * - worst setup / hold slack, every mode and corner
     - +0.800 ns (fast) / +0.109 ns (fast)
   * - static IR drop
     - 0.088%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
   * - faults
     - 21 of 21
   * - own checks (``make fix-checks``)
     - every check passes but the spare floorplan check: 54.24% with spares against the 52% to 54% band

Release 1.5 has no hand-off views yet.
``signoff run --release`` passes (run r60): 33 checks, mutants 28 of 30 and 20 of 20 by the top's bench, faults 22
of 22, record 19 of 19.

Releases 1.4 and 1.4.1, spare cells and a metal-only change
-----------------------------------------------------------

Release 1.4 (``bpr_top_sp``) is release 1.3's top with 32 spare cell clusters in its base layers: a new base, the same
logic and the same pins (specification, Release 1.4 and release 1.4.1).
Its ``synth.v`` is release 1.3's byte for byte, since the spares are added in layout after release 1.3's placement,
and eqcheck proves its routed netlist equal to release 1.3's synthesis.
The column is release 1.3's ``bpr_acc_col_lp``, unchanged.
The spare flops' clock scheme, a closed spare clock gate per cluster, was chosen by a routed trial with one cluster in
each domain (run r47).

Release 1.4.1 (``bpr_top_sp_meco``) adds ``STATUS`` [6] ``addr_error`` and ``ID`` revision 0x03 (interface page) on
release 1.4's routed database in metal and via layers only: 14 spare gates and one spare flop, seven base nets reused,
50 pins moved, 40 nets routed (24 of the base's, 16 new), no cell added, removed, moved or resized.
Its RTL and bench are release 1.3's with the patch ``meco/addr_error.patch``.

Run r47 is the spare clock trial, run r48 lays out and signs off the base, and run r49 the first metal-only change,
whose spares were the nearest to the register port's centre.
Commit 4d2e494 takes each gate's spare by the middle of its inputs' drivers, after run r49's worst slew at the
delta's ``nand2`` (2.39 ns at slow against 2.507 ns).
Run r51, one ``make signoff`` of nine configurations from a clean checkout of 4d2e494, signs off both new levels and
gives the released levels' files with run r45's SHA-256; ``bpr_top_lp`` failed there on three planted-fault runs that
did not compile in sign-off's copies of the project, and passes its faults 8 of 8 on a rerun on the same build.
Runs r52 and r53 hand off both releases; runs r54 and r55 pass the release bars of releases 1.4 and 1.4.1.
Run r56, one ``make signoff`` from a clean checkout of a7aa25b, ends with SIGNOFF PASS for all nine configurations and
the own checks of the five tops passing in its own sequence (exit 0); every released level's files have run r45's
SHA-256, and both new levels' files run r51's.

.. list-table::
   :header-rows: 1

   * - check
     - ``bpr_top_sp`` (r48, r51, r56)
     - ``bpr_top_sp_meco`` (r51, r56; r49 on the first mapping)
   * - whole sign-off
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - power in the window, top with four columns (goal 63.4 mW)
     - 62.299 mW
     - 62.309 mW (r49: 62.313 mW)
   * - worst setup / hold slack, every mode and corner
     - +0.905 / +0.109 ns
     - +0.905 / +0.109 ns
   * - ``frozen``
     - ports, pins, pin order, outline equal to release 1.1's
     - base layers, ports, pins, pin order, outline equal to release 1.4's; 0 cells added, removed, moved or resized;
       40 nets routed again (goal 40; r49: 37 of 37)
   * - own checks
     - ``make sp-checks``: every check passes
     - ``make meco-checks``: every check passes
   * - hand-off views, read back
     - run r52, r53
     - run r53
   * - release bars
     - PASS, 33 checks; mutants 29 of 30 and 20 of 20 (r54)
     - PASS, 33 checks; mutants 28 of 30 and 20 of 20, survivors 11 and 12 proved; faults 18 of 18 (r55)

Release 1.3, clock gating of the 133 MHz grade
-----------------------------------------------

Release 1.3 is the 133 MHz grade with its register clocks gated, for 20% less
power in acquisition (specification, Release 1.3).
Its levels are ``bpr_acc_col_lp`` and ``bpr_top_lp``, pin-compatible with
release 1.1.
The RTL is release 1.1's with the load enable patch ``lp/load_enables.patch``,
applied in a copy whose column module is named ``bpr_acc_col_lp``
(specification, Load enables and clock gates).
Synthesis infers 61 gates over 344 of the column's 350 flops, and the top
instantiates 43 gates over 2,363 of its ``sclk`` flops.
Four of those gates hold one bins word for each column, loaded with that
column's ``y_valid``, so that a column's bins inputs change once in four
cycles (run r45).
``cclk`` registers stay free.

The register port's handshake flops stay off the scan chains (run r41), so
that a shift leaves the port idle.

Run r45 builds and signs off all seven configurations with one
``make signoff`` from a clean checkout of 04e6e77: SIGNOFF PASS for each, the
released levels' files with run r33's SHA-256, and the project's own checks
passing on the three tops.
Run r46 passes the release bars on both new levels, measures power over the
whole run and rebuilds the hand-off views from that build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r35, r33)
     - release 1.3 (r45, r46)
     - goal
   * - power in the window, top with four columns
     - 79.31 mW
     - 62.467 mW
     - at most 63.4 mW
   * - power in the window, one column
     - 6.52 mW
     - 5.202 mW
     - at most 5.21 mW
   * - power over the whole workload run, top with four columns
     - 64.31 mW
     - 44.45 mW
     -
   * - energy a record in the window
     - 2.379 nJ
     - 1.874 nJ
     -

The column meets its goal by 8 uW.
Its banks take 3.586 mW in both releases, for accesses that the locked bank
checks require, so the goal asks 45% off the rest of the column.
The held bins words give the last 0.153 mW of it; the top's own logic takes
0.839 mW more for them, mostly in the wires and repair buffers of four words.

Release 1.2.1, the bench that answers release 1.2's surviving mutants
----------------------------------------------------------------------

Release 1.2.1 is releases 1.1 and 1.2 signed off again on a new bench: the
same layouts, byte for byte, built from commit 33b80e5 with the bench of
commit 5078d9f (runs r33 and r34).
The RTL, the ECO patch's RTL hunks, the constraints and every layout stage
are unchanged.
The bench adds the bank checks, which judge the ten SRAMs' pins and stored
words against the model through the SRAM's simulation model (verification
page, Bank checks); the patched bench's ``drops_clear`` run saturates the drop
count and clears it at 65535, and the sweep's range takes the bench's own
``cclk`` period.
Every survivor of release 1.2's draw is caught by a test, or shown to change
no output of the top, three by proofs and three at the release bars by
reasoning (design review, Surviving mutants of release 1.2's bench).

One ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
33b80e5 into an empty build folder (run r33) gave SIGNOFF PASS for all five
configurations, the project's own checks passed on the ECO'd top and on the
grade's top, and every level's ``synth.v``, ``final.def``, ``final.gds`` and
``final.v`` has the SHA-256 of run r31's build.
Its grade top's twelve bench runs took 43.8 s together, over the bench's
40 s, since both ``drops_clear`` runs held the saturated clear; commit
5078d9f keeps it to the run with the test's own seed.
On that build, with the patched copies at 5078d9f, ``signoff run --release``
passed on ``bpr_acc_col``, ``bpr_top-eco``, ``bpr_acc_col_s150`` and
``bpr_top_s150`` (run r34).
The hand-off views of both releases, rebuilt from the build, equal run r32's
and release 1.1's file for file by SHA-256, but for the ``*DATE`` line of
the eight SPEF files.

.. list-table:: Mutants caught, all modules and control logic
   :header-rows: 1

   * - configuration
     - release 1.2 (r31, r32)
     - release 1.2.1 (r33, r34)
   * - ``bpr_top``, ``bpr_top-eco``, ``bpr_top_s150``
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - ``bpr_acc_col``, ``bpr_acc_col_s150``
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - columns at the release bars, by the top's bench alone
     - 26 of 30, 15 of 20
     - 29 of 30, 18 of 20
   * - another draw, ``--seed 2``, not answered
     -
     - ``bpr_top`` 28 of 30, 18 of 20; ``bpr_acc_col`` 29 of 30, 20 of 20

Release 1.2, speed grade S150
-----------------------------

Release 1.2 is the 150 MHz grade S150: release 1.1's function with ``sclk``
at 6.666 ns for the ADC's 600 MS/s part, every other target unchanged, and
release 1.1's outline, ports, pin shapes and pin order (interface page,
section Speed grade S150).
It is a new layout of both levels, ``bpr_acc_col_s150`` and
``bpr_top_s150``, built from commit 1a51800 by the grade's own stages; the
sources are release 1.1's patched copy with the column module renamed
``bpr_acc_col_s150``.
Release 1.0 and 1.1 build from the same commit.

The grade's first whole sign-off (run r29, commit d711353) stayed open on
two faults in the checks, not in the design (review rows R20 and R21).
The ECO patch's ``drops_clear`` sweep of ``sclk`` stops now takes its range
from the clear's cycle and reaches a time-out and an answer at both periods
for seeds 1 to 8; the patch's RTL hunks are unchanged, and release 1.1's
netlists and layout come out byte for byte as before.
The clock report now walks into the columns and fails on a short count: the
grade has 5,266 ``sclk`` sinks, not 3,858.
The grade's layout is run r29's: the column's GDS and both levels' netlists and LEF views in the hand-off are byte for byte those of run r30.

One ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
1a51800 into an empty build folder (run r31) gave SIGNOFF PASS for all five
configurations, and the project's own checks passed on the ECO'd top and on
the grade's top.
``signoff run --release`` then passed for ``bpr_acc_col_s150`` and
``bpr_top_s150`` on that build, and the grade's hand-off views were built
from it, with the top named ``bpr_top_s150``, and read back (run r32).

.. list-table::
   :header-rows: 1

   * - check
     - ``bpr_acc_col_s150``
     - ``bpr_top_s150``
   * - whole sign-off, run r31
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``signoff run --release``, run r32
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - worst setup slack, every mode and corner
     - +0.587 ns (slow, SRAM read)
     - +0.105 ns (fast, ADC capture at a 45% high time); +0.375 ns at slow
   * - worst hold slack, every mode and corner
     - +0.164 ns (fast)
     - +0.108 ns (fast)
   * - static IR drop
     - 0.094%
     - 0.122%
   * - power
     - 4.6 mW
     - 72.3 mW
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
   * - frozen against release 1.1
     - 
     - ports, pin shapes, pin order and outline equal
   * - DRC, LVS, antennas
     - clean
     - clean

The project's own checks on the grade's top, in run r31: clock report over
every sink (``sclk`` 2.240 ns insertion and 0.530 ns skew, ``cclk``
2.063 ns and 0.365 ns, at worst, at slow; the ADC capture leaf at 0.895 to
0.998 ns at fast and 2.004 to 2.240 ns at slow, over its floors of 0.804
and 1.092 ns) and its planted abstract and missing column, flat timing with
the four grade columns, scan flush of all eight chains (2,307 bits), the
four-state check, the controller simulation at 6.666 ns at slow and fast
(7 of 7 phasings each), the select timing check, the stricter antenna deck,
the floorplan and scan check (53.15% starting utilization) and the workload
at 6.666 ns (4.000 cycles a record, 7 records of headroom) all pass.

Release 1.1
-----------

Release 1.1 adds the drop count clear: the register ``DROPS_CLR`` at 0x28 and
``ID`` revision 0x02 (interface page, section Drop count clear).
It is a functional ECO on release 1.0's routed top, built from commit
a46b40d.
``make`` rebuilds release 1.0's database from the frozen RTL and scripts,
applies ``eco/drops_clear.patch`` to a copy of the sources, synthesizes it
with the release's settings, swaps the 36 changed registers' fan-in cones
into the routed top and routes only the nets on changed cells, with every
other net held (run r23).
The column is release 1.0's.

One ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
a46b40d into an empty build folder (run r24) gave SIGNOFF PASS for
``bpr_acc_col``, ``bpr_top`` and ``bpr_top-eco``, and the project's own
checks on the ECO'd top passed.
``signoff run --release`` then passed for ``bpr_acc_col`` and
``bpr_top-eco`` on the same build, with nothing open, and the hand-off
views were built from the ECO'd top and read back (run r25, whose record
lists every file with its size and SHA-256).
From commit 2c115d4 the patch's bench hunk gives the ``drops_clear`` sweep
of ``sclk`` stops its range from the clear's cycle (review row R20); its RTL
hunks are unchanged, the ECO's synthesized netlist, routed DEF and final
netlist are byte for byte those of the patch before, and ``bpr_top-eco``
passes sign-off with the new sweep (run r31).
The patch's bench hunks now also saturate the drop count in the
``drops_clear`` run and clear it at 65535, and the sweep's range takes the
bench's own ``cclk`` period.
Its 23 RTL hunks hash as before, and the patched RTL files that the ECO's
synthesis reads are byte for byte those of the patch before
(``make eco-src``, ``sha256sum build/eco/src/rtl/*.sv``).

.. list-table::
   :header-rows: 1

   * - check
     - ``bpr_acc_col``
     - ``bpr_top-eco``
   * - whole sign-off, run r24
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - release sign-off, run r25
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 33 checks
   * - worst setup slack, every mode and corner
     - +0.858 ns (slow)
     - +0.743 ns (slow)
   * - worst hold slack, every mode and corner
     - +0.061 ns (fast)
     - +0.112 ns (fast)
   * - static IR drop
     - 0.082%
     - 0.086%
   * - frozen against release 1.0
     - 
     - ports, pins, pin order, outline, placement and clock tree kept, with 81 swept cells and 8 new clock tree members as listed exceptions; 223 cells added, 422 nets routed again
   * - DRC, LVS, antennas
     - clean
     - clean

The project's own checks on the ECO'd top, in run r24: clock report
(``sclk`` 2.180 ns insertion and 0.244 ns skew, ``cclk`` 2.098 ns and
0.530 ns, at worst), flat timing with the four columns (setup +0.742 ns,
hold +0.061 ns), scan flush of all eight chains (2,307 bits), the
four-state check on the patched RTL and the ECO'd netlist, the controller
simulation at slow and fast (7 of 7 phasings each), the select timing check
(narrowest margin 0.151 ns at fast) and the stricter antenna deck (no
finding) all pass.
The hand-off Liberty is never better than sign-off: +0.000 to +0.017 ns of
pessimism at the top and +0.004 to +0.041 ns in the column (run r25).

What the release leaves open is listed in the README under Open items and
known weaknesses.

Release 1.0
-----------

Release 1.0 is the design of commit b4dd331.
Commit 4ff9ced adds its run records; the commits between the two add run
records, documents, layout pictures and the wording of two script comments,
and no RTL, constraint, bench or flow command changed.
The RTL is that of commit cd52f48 with NTAPS = 5.

The block was built and signed off from a clean checkout of commit
b4dd331 into an empty build folder with one ``make signoff
SIGNOFF_OPTIONS=--record`` (run r19).
``signoff run signoff/<level>.toml --release`` then passed at both levels
on the same build, with nothing open (run r20).
The hand-off views were built from that build by ``make handoff`` and read
back by ``make handoff-check`` (run r20), whose record lists every file
with its size and SHA-256.

.. list-table::
   :header-rows: 1

   * - check
     - ``bpr_acc_col``
     - ``bpr_top``
   * - whole sign-off, run r19
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - release sign-off, run r20
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
   * - worst setup slack, every mode and corner
     - +0.858 ns (slow)
     - +0.776 ns (fast)
   * - worst hold slack, every mode and corner
     - +0.061 ns (fast)
     - +0.111 ns (fast)
   * - static IR drop
     - 0.082%
     - 0.086%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - die
     - 800.64 x 332.64 um
     - 2165.28 x 1353.24 um, 2.930 mm2

The project's own checks on the routed design, in run r19: clock report
(``sclk`` 2.182 ns insertion and 0.246 ns skew, ``cclk`` 2.081 ns and
0.519 ns, at worst), flat timing of the top with its four columns (setup
+0.777 ns, hold +0.061 ns), scan flush of all eight chains, the four-state
check, the controller simulation on the routed netlist with its delays (7
of 7 phasings, results in the Clock controller results page) and the
stricter antenna deck (no finding) all pass.

What the release leaves open is listed in the README under Open items and
known weaknesses.
