r56_clean_signoff_nine: make signoff of nine configurations from a clean checkout of a7aa25b
=============================================================================================

Run
---

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of a7aa25b (``/work/clean19``) into an empty build
folder (``/var/cache/narwhal-bpr/clean19_build``), started at 04:44:55 UTC on December 25, 2026, ended at 07:54:16
UTC with ``make signoff exit 0``.
The layouts were built from 04:44:55 to 04:55:13; the sign-off loop ran the nine configurations one at a time on 8
cores, from 04:55 to 07:09:56; then ``make signoff`` ran the own checks of the five tops in its own sequence
(``make eco-checks``, ``s150-checks``, ``lp-checks``, ``sp-checks``, ``meco-checks``), from 07:10 to 07:54.
Two other runs overlapped its start: run r55 (``--release`` of ``bpr_top_sp_meco`` on the main build, 6 cores) ran
until 05:04:42, beside the layouts' builds and this loop's first two sign-offs (``bpr_acc_col``, ``bpr_top``), so for
about ten minutes two whole sign-offs ran at once; CI from a fresh clone of cacd32d (``--only`` runs of ``lock``,
``design`` and ``bench``) ran from 05:07 to 05:19.
Every file and figure of this run equals run r51's (below), so the overlap changed no result.
The disk held 59 GB to 62 GB free through the run.
The sign-off loop's verdicts::

    SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS bpr_top-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_s150: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top_s150: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS bpr_top_lp: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_top_sp: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_top_sp_meco: 32 passed; not applicable: rebuilt, record

- ``bpr_top_lp``'s planted faults: 8 of 8 caught, each fault's copy of the project compiled (run r51 failed 3 of them).
- The own checks: ``make signoff`` ends with exit 0, so each of the five check targets ended with exit 0, every check
  and bad case in it passing or failing as it must.
  Every report, table and log summary that they write under ``measure``, ``netlist``, ``select_timing``,
  ``s150_checks``, ``lp_checks``, ``sp_checks`` and ``meco_checks`` (197 files of ``.rpt``, ``.txt`` and ``.rst``) is
  byte for byte run r51's, but the controller simulations' ``inputs.txt``, whose commit and file date lines differ;
  their input hashes are equal.
- ``--record`` rewrote ``runs/signoff.csv`` in the clean checkout; it is byte for byte the committed file (run r51's
  rows), so each configuration's figures are run r51's again.

Released levels
---------------

``synth.v``, ``final.def``, ``final.gds`` and ``final.v`` of ``bpr_acc_col``, ``bpr_top``, ``bpr_top_eco``,
``bpr_acc_col_s150``, ``bpr_top_s150``, ``bpr_acc_col_lp`` and ``bpr_top_lp`` were compared file by file with run r45's
build folder (``clean17_build``): all 28 files are equal.
Their SHA-256::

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
    bpr_acc_col_lp/synth.v       7ffcdad7047088b2b640d06ac00aa1d1f1ca768086e059941b81222c19515241
    bpr_acc_col_lp/final.def     5aa2521a3d5fe04c7c2c06658d6923791f55f5a82edfe3668785901bf3ba7155
    bpr_acc_col_lp/final.gds     8cc390ff2c7fa00a08cd432997aead028db1a75cec79ecb9c84f1c975e754a0c
    bpr_acc_col_lp/final.v       b46ae6308842594f934ceefee9cda16c6a487bed39629fc0cc1493155a592802
    bpr_top_lp/synth.v           4929fcb93fdd29bbbe7db79afaf672706ee5ca10065c7e9ddac17e59f108ec43
    bpr_top_lp/final.def         104aaed6ff1d649017cf6dc1b72ef4613021a47c6f786c31092b0c1e68533434
    bpr_top_lp/final.gds         7201c98061fed89dd44816b3105d6cd6ca1c67c9e1cabd8f48f41d202fb387eb
    bpr_top_lp/final.v           56fff199d795de987e5c786573b38e307914f0cf079428b86ed66cdd97907b53

Releases 1.4 and 1.4.1, compared with run r51's build folder (``clean18_build``), all 8 equal::

    bpr_top_sp/synth.v            4929fcb93fdd29bbbe7db79afaf672706ee5ca10065c7e9ddac17e59f108ec43
    bpr_top_sp/final.def          2f74da697a5c2e5626685fadd4241c319d5c1c240ee1eb9d4d1ec0fce183b060
    bpr_top_sp/final.gds          d5adca20a0ce1313f50188f551e7195a4fec807fdb6184ac7547d0cdb45c7a97
    bpr_top_sp/final.v            40d85942b4e329667f2d1b238c18893a6f86d15cf74104691622911ff42195c3
    bpr_top_sp_meco_synth/synth.v 595a3a3bc8cbcd212cca4b7c0abb41d3b7c168499a7379c3c836c4ba6818268d
    bpr_top_sp_meco/final.def     4284332152384afe12e0daffac1ff174f71d58a1282441e329d3c02259f8b0e2
    bpr_top_sp_meco/final.gds     19a4e3e8c1dbc8975201607676da17a19ffd4a6ddb7d42c44eea02088fa279bc
    bpr_top_sp_meco/final.v       240f9fb085178c478b0c6b3f26d7aa5a7b865ace8cc2086baf86757d33b575ec

So runs r48, r51 and r55 signed off these layouts, and runs r52 and r53 handed them off.

Worst paths
-----------

``scripts/worst_paths.py`` on this run's sign-off folders; each table is byte for byte the table of run r51's folders,
and release 1.3's equals run r45's as well.

Worst paths of bpr_top_lp, run r56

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
     - +0.770
     - ``u_fir.taps[1][1]$_DFFE_PP0P_``
     - ``u_fir.save_sum[0][11]$_DFF_PP0_``
   * - ``func``
     - slow
     - hold
     - +0.326
     - ``u_occ_sclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_sclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``func``
     - fast
     - setup
     - +0.865
     - ``adc_data[20]``
     - ``u_front.capture_data[20]$_DFF_NP0_``
   * - ``func``
     - fast
     - hold
     - +0.109
     - ``u_occ_sclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_sclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``shift``
     - slow
     - setup
     - +2.012
     - ``test_dom``
     - ``u_occ_sclk.dom_q$_DFF_NN0_``
   * - ``shift``
     - slow
     - hold
     - +0.326
     - ``u_occ_sclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_sclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``shift``
     - fast
     - setup
     - +2.549
     - ``test_dom``
     - ``u_occ_sclk.dom_q$_DFF_NN0_``
   * - ``shift``
     - fast
     - hold
     - +0.109
     - ``u_occ_sclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_sclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``capture``
     - slow
     - setup
     - +0.770
     - ``u_fir.taps[1][1]$_DFFE_PP0P_``
     - ``u_fir.save_sum[0][11]$_DFF_PP0_``
   * - ``capture``
     - slow
     - hold
     - +0.326
     - ``u_occ_sclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_sclk.u_dom_sync.stage2$_DFF_PN0_``
   * - ``capture``
     - fast
     - setup
     - +0.865
     - ``adc_data[20]``
     - ``u_front.capture_data[20]$_DFF_NP0_``
   * - ``capture``
     - fast
     - hold
     - +0.109
     - ``u_occ_sclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_sclk.u_dom_sync.stage2$_DFF_PN0_``

Worst paths of bpr_top_sp, run r56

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
     - +0.904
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
     - +1.780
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
     - +2.474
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
     - +0.904
     - ``adc_rev``
     - ``u_front.capture_rev$_DFF_NP0_``
   * - ``capture``
     - fast
     - hold
     - +0.109
     - ``u_occ_cclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_cclk.u_dom_sync.stage2$_DFF_PN0_``

Worst paths of bpr_top_sp_meco, run r56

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
     - +1.129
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
     - +0.905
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
     - +1.779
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
     - +2.474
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
     - +1.129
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
     - +0.905
     - ``adc_rev``
     - ``u_front.capture_rev$_DFF_NP0_``
   * - ``capture``
     - fast
     - hold
     - +0.109
     - ``u_occ_cclk.u_dom_sync.stage1$_DFF_PN0_``
     - ``u_occ_cclk.u_dom_sync.stage2$_DFF_PN0_``
