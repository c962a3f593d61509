r42_clean_signoff_seven: make signoff of all seven configurations from a clean checkout
======================================================================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of 0178d16 (``/work/clean15``) into an empty build
folder (``/var/cache/narwhal-bpr/clean16_build``), 15:10 to 17:49 UTC on December 24, 2026, exit 2, the status of the sign-off loop that the two stale ``record`` rows below set; no own check failed.
An earlier start of the same checkout under ``/var/cache`` was stopped after its first sign-off, since that clone had
no lock to compare (``lock`` read N/A); its stopped processes wrote into that build folder, so this run took a new
empty one.
Layouts on 8 threads (4 for release 1.1's and the grade's stages), each sign-off run on 8 cores, one at a time::

    SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS bpr_top-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_s150: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top_s150: 32 passed; not applicable: rebuilt, record
    SIGNOFF FAIL bpr_acc_col_lp (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL bpr_top_lp (not signed off): 31 passed; failed: record; open: levels; not applicable: rebuilt

Each release 1.3 level fails one item, its stale ``record`` row of ``signoff/pending``::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bpr_acc_col_lp:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared

With ``--record`` the run writes the figures, so nothing fails under the row.
Commit 5b740d6 removes both rows, and run r43 signs both levels off again on this build.

Every other check of both new levels passes, but the column's power goal (open, 5.355 mW against 5.21) and the top's
``levels`` item that follows it: DRC, LVS, equivalence, crossings, frozen pins and outline, gate-level runs of the
locked bench on both netlists (``test_modes`` among them, 22 of 22 at the top), coverage 100% of lines and branches,
mutants (top 29 of 30 and 20 of 20, survivor ``u_acc_feed.mom_sums`` without reset; column 30 of 30 and 20 of 20),
faults.

Released levels
---------------

``synth.v``, ``final.def``, ``final.gds`` and ``final.v`` of every released level have run r33's SHA-256 (run r33's
build folder, ``clean14_build``, compared file by file)::

    bpr_acc_col/synth.v          7fd6c9c87fe4f640a699bbcee664402e34ceed0eb27b4259b1c3dd6e921cf0cb
    bpr_acc_col/final.def        27bbe7d359e06488890924456d8479271f9945ac1434448a1e5ab98cc46a24ff
    bpr_acc_col/final.gds        bda8986ca0de2005fd30300c82d09cf7c962bdb5476117b4b3276d1d972b3420
    bpr_acc_col/final.v          f05a64fdac4a4ad8f796278075c6a4e7715c0aa34591280c848353f3f8e06c05
    bpr_top/synth.v              fd7f58c97ba78618e23b25ff9de55e7762b30e62941e4151adf263ee5da83f5b
    bpr_top/final.def            fe1248f74fea8b847b4677dadf969d9b59f8cc6f339599479315e4232f1aaf72
    bpr_top/final.gds            de0033276a1a5d2e4cf8f24dbbfd958d445ed9d9c3319e9ccd0d68ca40bc05d9
    bpr_top/final.v              064950eb21124d08b183095a38100aa8021eb3ac34a406985cc086b3b396bf0b
    bpr_top_eco/synth.v          5d84cdd7c4d814254a36775dab3b95fccf3529dcb266071e91cfbd3aebaa6415
    bpr_top_eco/final.def        00c2965a2185d1158ce348fc48f9023a77cadb09caae233b8b40b129fd0d592d
    bpr_top_eco/final.gds        5c42e95dc078c3aff80d65b071cccb079003ed52a4ae68f11f02c354437fbe62
    bpr_top_eco/final.v          5ab58b2dbca9c41cf1c39fb9cbbaf22cce8e1d15d5a5ef1694e954ef634913e5
    bpr_acc_col_s150/synth.v     6301675d44b714db93861742517ecf025c484599b4bb2c88c8ae6807e1ae817d
    bpr_acc_col_s150/final.def   c4129b5e9db8694d8e1967abc8eb74e1ecc23b6b1b0de00f1c4f9fc398f5bb74
    bpr_acc_col_s150/final.gds   89af5e0443f90ab722e8179483c7eddee000e61eac87ca1d28d8b9278748df3c
    bpr_acc_col_s150/final.v     928fc9b86656fa8ed82c6bcbd3b931a87ab0a6aba74864003c7e443c57d98da4
    bpr_top_s150/synth.v         19d5258bcd55c6d642a3bdc6a8b97a387d87a9c7f392a5967c413773bf4d9611
    bpr_top_s150/final.def       e97f121251794462e7275bd79e222f168da2f770de57fe09036a803b94e6b4e9
    bpr_top_s150/final.gds       d7d7090f6f68e9dc547eed10ca52281c79bdc2514acf71a283440b98836df031
    bpr_top_s150/final.v         6878d90ce6f31d8bbcaf5dd19c54ba97fceb923fd05c3e62cf3053d729e8dfe0

Release 1.3's files have run r41's SHA-256 (run r41's files in the project's build folder, compared file by file)::

    bpr_acc_col_lp/synth.v       7ffcdad7047088b2b640d06ac00aa1d1f1ca768086e059941b81222c19515241
    bpr_acc_col_lp/final.def     5aa2521a3d5fe04c7c2c06658d6923791f55f5a82edfe3668785901bf3ba7155
    bpr_acc_col_lp/final.gds     8cc390ff2c7fa00a08cd432997aead028db1a75cec79ecb9c84f1c975e754a0c
    bpr_acc_col_lp/final.v       b46ae6308842594f934ceefee9cda16c6a487bed39629fc0cc1493155a592802
    bpr_top_lp/synth.v           20766ef26ed6a86cc25721673a2ef61b745a416a7449064be68cea92244a568a
    bpr_top_lp/final.def         13ffe0b19f7281c775d2a4d114a363fbc370476c0949b04a1968cf2fcda5a2eb
    bpr_top_lp/final.gds         fb88ea9cffaf0635cf8d1277146198e6caea93871e5812eafaf5b4e37f68010b
    bpr_top_lp/final.v           b90ada48ca8eea67e5f831c91ae9a2b7cdd4bcbde005c12f6e0a4538ee264f1b


Release 1.3 figures
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bpr_acc_col_lp``
     - ``bpr_top_lp``
   * - setup slack, slow / fast
     - +0.624 / +1.658 ns
     - +0.909 / +0.821 ns
   * - hold slack, slow / fast
     - +0.455 / +0.166 ns
     - +0.331 / +0.111 ns
   * - IR drop
     - 0.067% (limit 1%)
     - 0.189% (limit 2%)
   * - power in the window, typical, ``func``
     - 5.355 mW (goal 5.21)
     - 62.240 mW with four columns (goal 63.4), 4,780.0 nJ
   * - clock slew at typical, sign-off
     - 147.5 ps at ``y_bins_q[2]``
     - 80.2 ps
   * - cell area
     - 38,828 um2
     - 540,185 um2
   * - bench runs together
     - 33.5 s
     - 32.5 s

The column's layout is run r40's (its DEF, GDS and netlists are equal), so its figures are run r40's.
The top's differ from run r40's by the four flops of the register port's handshake off the chains (run r41).

Own checks
----------

``make eco-checks``, ``make s150-checks`` and ``make lp-checks`` ran after the sign-offs in the same run; none failed
(no failed target in the log, each planted fault failed as it must).
On release 1.3's top:

- Clock report through every gate, slow, typical and fast, every mode: 284 gates walked, 3,547 of 5,266 ``sclk``
  sinks behind 283 leaf gates; ``sclk`` 1.945 to 2.340 ns at slow (skew 0.393 ns), 0.841 to 1.041 ns at fast
  (0.200 ns); ``cclk`` 1.782 to 2.140 ns at slow (0.358 ns), 0.781 to 1.000 ns at fast (0.219 ns); widest gated sink
  slew 0.234 ns at slow, at ``u_acc_col3/y_bins_q[2]``; the typical corner passes the 150 ps limit.
- Flat timing with the four columns, every mode at slow and fast: pass; into the columns hold +0.458 ns at fast
  (``col_rd_en`` into ``rd_en_q``), setup +1.677 ns at slow.
- Scan: 2,171 top flops behind 39 gates and 344 column flops behind 61 gates, all on a chain; flush of 8 chains,
  1,006 shift cycles, 2,311 bits; the gate with ``SCE`` at 0 fails the flush.
- Four-state check after reset on RTL and netlist; controller simulation at slow and fast, 7 of 7 runs each, probe on
  a free sink; select timing with its three planted faults; stricter antennas, no finding on either GDS; floorplan
  check (start utilization 53.19%, chains 750/750/750/750/749/749/749 in ``sclk`` and 491 in ``cclk``).

