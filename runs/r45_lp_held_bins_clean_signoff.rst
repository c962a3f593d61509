r45_lp_held_bins_clean_signoff: each column's bins held, and make signoff of seven configurations from a clean checkout
=====================================================================================================================

Cause
-----

Runs r42 and r43 left the column's power goal open: 5.355 mW against 5.21 mW in the window (``func``, typical).
Sign-off's instance report of the column (run r42, ``power/instances.tsv``) gives:

- the 48 ``y_bins_q`` flops 0.237 mW, 4.9 uW each, against 2.0 uW for each of the column's 302 other scan flops;
- the 50 input delay cells on the bins inputs 0.096 mW.

The feed's one 48-bit bins word ``col_y_bins`` is loaded in every ``sclk`` cycle and drives all four columns.
A column takes it only with its ``y_valid``, one cycle in four.
So the column's bins inputs, their delay cells and the ``D`` pins of ``y_bins_q`` switch four times as often as the
column uses them.

Change
------

Commit 18bf523 (``lp/load_enables.patch``, release 1.3's RTL only):

- The feed keeps one 48-bit bins word a column, ``col_y_bins[j]``.
- Each word loads with its column's ``y_valid`` condition (``open`` at phase ``j``), behind a clock gate of its own
  (``bpr_clock_gate_test``, ``SCE`` on ``scan_en``).
- A column takes its bins only with ``y_valid``, so what it takes is unchanged.
- The column's RTL and layout are unchanged: its ``synth.v``, ``final.def``, ``final.gds`` and ``final.v`` are run
  r41's.
- The top has 4,508 registers (run r42: 4,364) and 43 instantiated gates (39).

Tests changed with it: ``acc_moments_tb`` connects each column to its own word (UNIT PASS).
The release's proof of the ``mom_sums`` survivor widens its feed probe to 512 bits, since the feed's compared state
is now 349 bits (``make lp-survivor-proofs``: PROOFS PASS, its bad twin fails).

The change was judged before any layout.
``signoff run signoff/bpr_acc_col_lp.toml --only power -j 4`` ran on the unchanged column layout with the patched top
RTL around it, since the column's power comes from the top's ``workload`` run:

- 5.2021 mW;
- ``y_bins_q`` flops 0.155 mW (was 0.237 mW);
- input delay cells 0.026 mW (was 0.096 mW).

Commit 04e6e77 then empties ``signoff/pending``, since nothing fails under its two rows.

Run
---

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of 04e6e77 (``/work/clean17``) into an empty build folder
(``/var/cache/narwhal-bpr/clean17_build``), 19:39 to 22:08 UTC on December 24, 2026.
The log ends with no failed make target.
Layouts ran on 8 threads (4 for release 1.1's and the grade's stages), and each sign-off on 8 cores, one at a time::

    SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS bpr_top-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_s150: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top_s150: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS bpr_top_lp: 32 passed; not applicable: rebuilt, record

Goals of the new levels, from the same reports::

    bpr_acc_col_lp  goals   pass power_mw 5.2021 (at most 5.21)
    bpr_top_lp      goals   pass power_mw 62.467 (at most 63.4)
    bpr_top_lp      levels  pass bpr_acc_col_lp build/signoff/bpr_acc_col_lp/report.json says PASS

Released levels
---------------

``synth.v``, ``final.def``, ``final.gds`` and ``final.v`` of ``bpr_acc_col``, ``bpr_top``, ``bpr_top_eco``,
``bpr_acc_col_s150`` and ``bpr_top_s150`` were compared file by file with run r33's build folder (``clean14_build``):
all 20 files are equal, with the SHA-256 that run r42's record lists.

Release 1.3's files::

    bpr_acc_col_lp/synth.v       7ffcdad7047088b2b640d06ac00aa1d1f1ca768086e059941b81222c19515241
    bpr_acc_col_lp/final.def     5aa2521a3d5fe04c7c2c06658d6923791f55f5a82edfe3668785901bf3ba7155
    bpr_acc_col_lp/final.gds     8cc390ff2c7fa00a08cd432997aead028db1a75cec79ecb9c84f1c975e754a0c
    bpr_acc_col_lp/final.v       b46ae6308842594f934ceefee9cda16c6a487bed39629fc0cc1493155a592802
    bpr_top_lp/synth.v           4929fcb93fdd29bbbe7db79afaf672706ee5ca10065c7e9ddac17e59f108ec43
    bpr_top_lp/final.def         104aaed6ff1d649017cf6dc1b72ef4613021a47c6f786c31092b0c1e68533434
    bpr_top_lp/final.gds         7201c98061fed89dd44816b3105d6cd6ca1c67c9e1cabd8f48f41d202fb387eb
    bpr_top_lp/final.v           56fff199d795de987e5c786573b38e307914f0cf079428b86ed66cdd97907b53

The column's four files equal run r42's.
The top's equal those of the project's build folder, in which the top was laid out first from commit 18bf523.
The layout picture ``doc/images/bpr_top_lp_routed.png`` is drawn from that ``final.def``.

Release 1.3 figures
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bpr_acc_col_lp``
     - ``bpr_top_lp``
   * - setup slack, slow / fast
     - +0.624 / +1.658 ns
     - +0.770 / +0.865 ns
   * - hold slack, slow / fast
     - +0.455 / +0.166 ns
     - +0.326 / +0.109 ns
   * - IR drop
     - 0.063% (limit 1%)
     - 0.102% (limit 2%)
   * - power in the window, typical, ``func``
     - 5.202 mW (goal 5.21)
     - 62.467 mW with four columns (goal 63.4), 4,797.4 nJ
   * - clock slew at typical, sign-off
     - 147.5 ps at ``y_bins_q[2]``
     - 84.7 ps
   * - cell area
     - 38,828 um2
     - 569,887 um2 (run r42: 540,185)
   * - signal wire length
     - 133,760 um
     - 2,188,770 um (run r42: 2,035,920)
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20 (survivor ``u_acc_feed.mom_sums`` without reset)
   * - RTL simulation of the bench (``rtl_simulation_s``)
     - 26.0 s
     - 27.2 s

Power by unit
-------------

``python3 scripts/power_breakdown.py`` on this build, against run r42's.
The columns save 0.612 mW together, and the top's own logic takes 0.839 mW more, so the block takes 0.227 mW more
than in run r42:

.. list-table::
   :header-rows: 1

   * - row
     - run r42
     - this run
   * - four columns (own runs)
     - 21.420 mW
     - 20.808 mW
   * - ``u_acc_feed``, registers
     - 1.484 mW, 199 flops
     - 1.465 mW, 343 flops
   * - ``u_acc_feed``, unit
     - 1.848 mW
     - 1.981 mW
   * - repair buffers
     - 2.525 mW
     - 2.904 mW
   * - clock tree buffers and delays
     - 6.842 mW
     - 7.027 mW
   * - ``u_fir``
     - 11.503 mW
     - 11.642 mW
   * - total
     - 62.240 mW
     - 62.467 mW

The 192 gated bins flops take what the 48 free ones took.
The block's increase is in the wires: four 48-bit words run from the feed to four columns where one word ran before.
Their repair buffers take 0.38 mW more, and the clock tree 0.19 mW more for the 144 new flops.
Both goals are met; the top keeps 0.93 mW under its goal.

Own checks
----------

``make eco-checks``, ``make s150-checks`` and ``make lp-checks`` ran after the sign-offs in the same run.
None failed, and each planted fault failed as it must.
On release 1.3's top:

- Clock report through every gate, slow, typical and fast, every mode:
  - 288 gates walked; 3,739 of the 5,410 ``sclk`` sinks lie behind 287 leaf gates.
  - ``sclk``: 1.927 to 2.249 ns at slow (skew 0.323 ns), 0.829 to 1.064 ns at fast (skew 0.235 ns).
  - ``cclk``: 1.728 to 2.013 ns at slow (skew 0.285 ns; 0.222 ns in ``shift``), 0.757 to 0.920 ns at fast (skew 0.163 ns).
  - Widest gated sink slew: 0.234 ns at slow, 0.148 ns at typical, at ``u_acc_col0/y_bins_q[2]``.
- Flat timing with the four columns, every mode at slow and fast: pass.
  - Hold into the columns: +0.450 ns at fast (``col_y_bins[97]`` into ``u_acc_col2/y_bins_q[1]``).
  - Flat ``sclk`` setup at fast: +0.866 ns, 0.001 ns from sign-off's.
- Scan:
  - 2,363 top flops behind 43 gates and 344 column flops behind 61 gates, all on a chain.
  - Flush of 8 chains: 1,026 shift cycles, 2,327 bits.
  - The bad case ties the ``SCE`` of ``u_acc_feed.g_col_bins[0].u_bins_gate`` to 0 (48 flops on chain 4), and the
    flush fails on it.
- Four-state check after reset on RTL and netlist.
- Controller simulation at slow and fast, 7 of 7 runs each.
- Select timing with its three planted faults.
- Stricter antennas: no finding on either GDS.
- Floorplan check: start utilization 53.62%; chains 771/770/770/770/770/770/770 in ``sclk`` and 491 in ``cclk``.

Release 1.3's own tests outside ``make signoff``
--------------------------------------------------

Run by hand in the project's build folder on commit 5db3776 (same RTL copy and netlists as this run), each exit 0:

- ``make lp-lockstep`` and ``make lp-lockstep-four-state``: every run of the locked bench on the gated top and
  release 1.1's top side by side, outputs equal at every falling clock edge in every mode; ``make lp-lockstep-bad``
  fails as it must.
- ``make lp-unit``: ``acc_col_tb``, ``acc_moments_tb``, ``cclk_side_tb``, ``front_tb``, ``occ_tb`` and
  ``tap_loop_tb``, each UNIT PASS.
- ``make lp-eqcheck``: both synthesized netlists EQUIVALENT to the patched RTL; ``make lp-eqcheck-bad`` (the
  column's first gate held open) NOT-EQUIVALENT, as it must be.
- ``make lp-count``: the top 2,363 of 4,508 register bits behind 43 gates; each column 344 of 350 behind 61.
- ``make lp-survivor-proofs``: PROOFS PASS, the bad twin fails.

Open after this run
-------------------

- ``signoff run --release`` on both new levels, whole-run power and the hand-off views from this build: run r46.
- The column keeps 8 uW under its goal. The figure is repeatable (same netlist, same bench, same window), but any
  change to the top's RTL moves it.
