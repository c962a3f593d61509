r51_clean_signoff_nine: make signoff of nine configurations from a clean checkout of 4d2e494
=============================================================================================

Run
---

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of 4d2e494 (``/work/clean18``) into an empty build
folder (``/var/cache/narwhal-bpr/clean18_build``), started at 01:01:54 UTC on December 25, 2026.
Its sign-off loop ran the nine configurations one at a time on 8 cores and ended at 03:51 UTC::

    SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS bpr_top-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_s150: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top_s150: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL bpr_top_lp (not signed off): 31 passed; failed: faults; not applicable: rebuilt, record
    SIGNOFF PASS bpr_top_sp: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_top_sp_meco: 32 passed; not applicable: rebuilt, record

``bpr_top_lp`` failed on 3 of its 8 planted faults, each an error run: Verilator's precompiled header did not build in
sign-off's copy of the project (``Vbench__pch.h.slow.gch``, no message).
Sign-off copies the project once for each fault under ``/var/tmp``, about 3 GB a copy, and the disk held 24 GB free
while several copies were made side by side; removing earlier sessions' build folders left 66 GB.
``signoff run signoff/bpr_top_lp.toml --only faults -j 4 --out build/signoff_lp_faults_again`` on the same build then
gave ``PASS faults 8 of 8``.
Every other figure of ``bpr_top_lp`` equals run r45's; its worst paths in every mode and corner are run r45's.
So this run does not stand as one ``make signoff`` with nine passes: ``bpr_top_lp``'s whole sign-off needs running
again in such a run.

The project's own checks did not run inside ``make signoff``.
Each top's check target ran on the same build as soon as that top's sign-off report was written, side by side with
the later sign-offs, on 4 threads (``make eco-checks``, ``s150-checks``, ``lp-checks``, ``sp-checks``,
``meco-checks``), and ``make signoff`` was stopped once its loop had ended, before it ran the same targets again.
Results:

- ``make eco-checks``, ``make s150-checks``, ``make lp-checks``, ``make sp-checks``, ``make meco-checks``: each ends with
  exit 0, every check and bad case in it passing or failing as it must.
- Release 1.3's clock reports (``lp-checks``) are byte for byte run r45's at slow and fast in ``func``, ``shift`` and
  ``capture``, with the clock report's closed-gate setting, which they do not give.
- ``meco-checks``: 4,546 scan flops, 4,483 on a chain, 62 behind closed gates and 1 with its clock pin tied; scan flush
  with chain 7 of 492 flops; the SCE bad case on the first gate off the ties fails on chain 4; the changed paths, 40
  nets, 31 with timed paths, none negative in any mode at slow and fast.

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

Releases 1.4 and 1.4.1 (``bpr_top_sp/synth.v`` is release 1.3's; ``bpr_top_sp_meco`` is signed off against the
patched RTL's synthesis)::

    bpr_top_sp/synth.v           4929fcb93fdd29bbbe7db79afaf672706ee5ca10065c7e9ddac17e59f108ec43
    bpr_top_sp/final.def         2f74da697a5c2e5626685fadd4241c319d5c1c240ee1eb9d4d1ec0fce183b060
    bpr_top_sp/final.gds         d5adca20a0ce1313f50188f551e7195a4fec807fdb6184ac7547d0cdb45c7a97
    bpr_top_sp/final.v           40d85942b4e329667f2d1b238c18893a6f86d15cf74104691622911ff42195c3
    bpr_top_sp_meco_synth/synth.v 595a3a3bc8cbcd212cca4b7c0abb41d3b7c168499a7379c3c836c4ba6818268d
    bpr_top_sp_meco/final.def    4284332152384afe12e0daffac1ff174f71d58a1282441e329d3c02259f8b0e2
    bpr_top_sp_meco/final.gds    19a4e3e8c1dbc8975201607676da17a19ffd4a6ddb7d42c44eea02088fa279bc
    bpr_top_sp_meco/final.v      240f9fb085178c478b0c6b3f26d7aa5a7b865ace8cc2086baf86757d33b575ec

Both equal the main build's (runs r48 and the layout of commit 4d2e494's mapping), so run r48's sign-off and run r52's
hand-off are of this base.

New levels
----------

- ``bpr_top_sp``: power 62.299 mW in the window (goal 63.4 mW), setup +0.905 ns, hold +0.109 ns, IR 0.096%, clock slew
  79.4 ps at typical, mutants 29 of 30 and 20 of 20: run r48's figures again.
- ``bpr_top_sp_meco`` (commit 4d2e494's mapping): power 62.309 mW, setup +0.905 ns, hold +0.109 ns, IR 0.096%;
  ``frozen`` against release 1.4's routed DEF: 0 changes in base layers, ports, pins, pin order and outline;
  ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` 0; ``nets_rerouted`` 40 (goal at most 40, the
  held check's count); worst slew at slow the SRAM's 0.326 ns (run r49: 2.39 ns at the delta's ``nand2``); mutants 28
  of 30 and 20 of 20 (survivors 11 and 12, proved by ``make meco-survivor-proofs``).
- Before the route, the ECO'd netlist against the patched RTL's synthesis: EQUIVALENT (``make meco-equivalence``, in
  the build).

``--record`` wrote the nine rows of ``runs/signoff.csv`` in the clean checkout; the rows of the seven earlier
configurations are run r45's figures again.

Changed paths
-------------

Changed paths of bpr_top_sp_meco, run r51 (scripts/changed_paths_table.py on make meco-checks' reports)

.. list-table::
   :header-rows: 1

   * - net
     - worst setup (ns), where
     - worst hold (ns), where
   * - ``_01680_``
     - +4.679, func slow, ``u_cclk_side.u_reg_port.addr_q[0]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.547, func fast, ``u_cclk_side.u_reg_port.addr_q[1]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.cmd_error$_DFF_PP0_/D``
   * - ``_01682_``
     - +4.775, func slow, ``u_cclk_side.u_reg_port.addr_q[6]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.674, func fast, ``u_cclk_side.u_reg_port.addr_q[7]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.cmd_error$_DFF_PP0_/D``
   * - ``_01693_``
     - +4.838, func slow, ``u_cclk_side.u_reg_port.req_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.389, func fast, ``u_cclk_side.u_reg_port.state[0]$_DFFE_PP0P_/Q`` to ``u_cclk_side.u_reg_port.state[1]$_DFFE_PP0P_/D``
   * - ``_01733_``
     - +4.679, func slow, ``u_cclk_side.u_reg_port.addr_q[0]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.652, func fast, ``u_cclk_side.u_reg_port.addr_q[7]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
   * - ``_01736_``
     - +4.838, func slow, ``u_cclk_side.u_reg_port.req_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.796, func fast, ``u_cclk_side.u_reg_port.we_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[15]$_DFFE_PP0P_/D``
   * - ``_01809_``
     - +4.966, func slow, ``u_cclk_side.u_reg_port.req_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
     - +0.358, func fast, ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
   * - ``_01822_``
     - +4.693, func slow, ``u_cclk_side.u_reg_port.addr_q[3]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.389, func fast, ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
   * - ``_01871_``
     - +4.679, func slow, ``u_cclk_side.u_reg_port.addr_q[0]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.619, func fast, ``u_cclk_side.u_reg_port.we_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.slip$_DFF_PP0_/D``
   * - ``_01900_``
     - +4.838, func slow, ``u_cclk_side.u_reg_port.req_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.648, func fast, ``u_cclk_side.u_reg_port.addr_q[1]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[25]$_DFFE_PP0P_/D``
   * - ``meco_addr_error``
     - +8.578, func slow, ``spare_x05y02_sdfrbp_1_1/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.188, func fast, ``spare_x05y02_sdfrbp_1_1/Q`` to ``u_cclk_side.u_reg_port.tap_hi[31]$_DFFE_PP0P_/SCD``
   * - ``meco_addr_error_n``
     - +8.569, func slow, ``spare_x05y02_sdfrbp_1_1/Q_N`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
     - +0.253, func fast, ``spare_x05y02_sdfrbp_1_1/Q_N`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
   * - ``meco_bit6``
     - +4.966, func slow, ``u_cclk_side.u_reg_port.req_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
     - +0.253, func fast, ``spare_x05y02_sdfrbp_1_1/Q_N`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
   * - ``meco_bit6_n``
     - +4.966, func slow, ``u_cclk_side.u_reg_port.req_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
     - +0.253, func fast, ``spare_x05y02_sdfrbp_1_1/Q_N`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
   * - ``meco_bit6_term``
     - +5.388, func slow, ``u_cclk_side.u_reg_port.req_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
     - +0.253, func fast, ``spare_x05y02_sdfrbp_1_1/Q_N`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
   * - ``meco_bit8``
     - +4.693, func slow, ``u_cclk_side.u_reg_port.addr_q[3]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.389, func fast, ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
   * - ``meco_bit8_n``
     - +4.693, func slow, ``u_cclk_side.u_reg_port.addr_q[3]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.389, func fast, ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
   * - ``meco_keep_n``
     - +4.679, func slow, ``u_cclk_side.u_reg_port.addr_q[0]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.397, func fast, ``u_cclk_side.u_reg_port.wdata_q[6]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
   * - ``meco_low_hi``
     - +5.996, func slow, ``u_cclk_side.u_reg_port.addr_q[3]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.886, func fast, ``u_cclk_side.u_reg_port.addr_q[4]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
   * - ``meco_next``
     - +4.679, func slow, ``u_cclk_side.u_reg_port.addr_q[0]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.292, func fast, ``spare_x05y02_sdfrbp_1_1/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
   * - ``meco_next_n``
     - +4.679, func slow, ``u_cclk_side.u_reg_port.addr_q[0]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.292, func fast, ``spare_x05y02_sdfrbp_1_1/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
   * - ``meco_outer_nz``
     - +6.435, func slow, ``u_cclk_side.u_reg_port.addr_q[6]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.691, func fast, ``u_cclk_side.u_reg_port.addr_q[1]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
   * - ``meco_outer_zero``
     - +6.435, func slow, ``u_cclk_side.u_reg_port.addr_q[6]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.691, func fast, ``u_cclk_side.u_reg_port.addr_q[1]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
   * - ``meco_set``
     - +5.996, func slow, ``u_cclk_side.u_reg_port.addr_q[3]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.559, func fast, ``u_cclk_side.u_reg_port.state[0]$_DFFE_PP0P_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
   * - ``meco_status_read_n``
     - +5.388, func slow, ``u_cclk_side.u_reg_port.req_q$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
     - +0.652, func fast, ``u_cclk_side.u_reg_port.addr_q[7]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[6]$_DFFE_PP0P_/D``
   * - ``meco_upper_ok``
     - +5.996, func slow, ``u_cclk_side.u_reg_port.addr_q[3]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
     - +0.721, func fast, ``u_cclk_side.u_reg_port.addr_q[5]$_DFF_PP0_/Q`` to ``spare_x05y02_sdfrbp_1_1/D``
   * - ``u_cclk_side.u_reg_port.addr_q[2]``
     - +4.822, func slow, ``u_cclk_side.u_reg_port.addr_q[2]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.327, func fast, ``u_cclk_side.u_reg_port.addr_q[2]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.wdata_q[0]$_DFF_PP0_/SCD``
   * - ``u_cclk_side.u_reg_port.addr_q[3]``
     - +4.693, func slow, ``u_cclk_side.u_reg_port.addr_q[3]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.352, func fast, ``u_cclk_side.u_reg_port.addr_q[3]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.wdata_q[5]$_DFF_PP0_/SCD``
   * - ``u_cclk_side.u_reg_port.addr_q[4]``
     - +4.834, func slow, ``u_cclk_side.u_reg_port.addr_q[4]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.297, func fast, ``u_cclk_side.u_reg_port.addr_q[4]$_DFF_PP0_/Q`` to ``u_cclk_side.u_axis_out.skid_data[2]$_DFFE_PP0P_/SCD``
   * - ``u_cclk_side.u_reg_port.addr_q[5]``
     - +4.842, func slow, ``u_cclk_side.u_reg_port.addr_q[5]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.reg_rdata[8]$_DFFE_PP0P_/D``
     - +0.278, func fast, ``u_cclk_side.u_reg_port.addr_q[5]$_DFF_PP0_/Q`` to ``u_cclk_side.u_axis_out.skid_data[13]$_DFFE_PP0P_/SCD``
   * - ``u_cclk_side.u_reg_port.tap_hi[29]``
     - +8.659, func slow, ``u_cclk_side.u_reg_port.tap_hi[29]$_DFFE_PP0P_/Q`` to ``u_cclk_side.u_reg_port.tap_hi[29]$_DFFE_PP0P_/D``
     - +0.175, func fast, ``u_cclk_side.u_reg_port.tap_hi[29]$_DFFE_PP0P_/Q`` to ``spare_x05y02_sdfrbp_1_1/SCD``
   * - ``u_cclk_side.u_reg_port.wdata_q[6]``
     - +7.577, func slow, ``u_cclk_side.u_reg_port.wdata_q[6]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.tap_hi[6]$_DFFE_PP0P_/D``
     - +0.244, func fast, ``u_cclk_side.u_reg_port.wdata_q[6]$_DFF_PP0_/Q`` to ``u_cclk_side.u_reg_port.wdata_q[9]$_DFF_PP0_/SCD``

6 reports; nets with no timed path in any mode are left out.

Worst paths
-----------

Worst paths of bpr_top_sp, run r51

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

Worst paths of bpr_top_sp_meco, run r51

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

Release 1.3's worst paths in this run equal run r45's (run r48's record lists them).
