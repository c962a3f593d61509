r20_release: release sign-off and hand-off views of the release build
=====================================================================

``signoff run signoff/<level>.toml --release -j 8`` ran on the build of run
r19 (clean checkout of commit ``b4dd331``), the column first, one run at a
time, with nothing in ``signoff/pending``::

  SIGNOFF PASS bpr_acc_col: 30 passed; not applicable: frozen, rebuilt, levels, goals
  SIGNOFF PASS bpr_top: 32 passed; not applicable: frozen, rebuilt

At a release the ``record`` check compares the run's figures with
``runs/signoff.csv`` (19 of 19 items at the top), the kit's extra DRC rules
are left out above 10,000 cells (the top's whole run in r19 ran them, with
no marker), and a second bench does not count for mutants: the column's
mutant figure falls from 28 of 30 and 19 of 20 to 26 of 30 and 15 of 20,
the top's bench alone, which still meets both bars (85% and 70%).

.. list-table::
   :header-rows: 1

   * - level
     - checks passed
     - mutants, all / control
   * - ``bpr_acc_col``
     - 30
     - 26 of 30 / 15 of 20
   * - ``bpr_top``
     - 32
     - 28 of 30 / 18 of 20

Hand-off views
--------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran on
the same build.
All 20 read-back checks passed and each of the ten planted faults failed its
check.
The views equal those of run r18 byte for byte except the two GDS files,
whose headers hold the time of writing.
The manifest:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``bpr_acc_col.gds``
     - 3130686
     - ``fc030ad05d5c8a172663c6a30a9df6b5090c5efa4d4b865aaf60be9160f06c55``
   * - ``bpr_acc_col.lef``
     - 52135
     - ``fc2ff20a88f8b313979d453f9ee5d3da2f627f497bf4c6ddd1b010222951126d``
   * - ``bpr_acc_col.v``
     - 308191
     - ``f05a64fdac4a4ad8f796278075c6a4e7715c0aa34591280c848353f3f8e06c05``
   * - ``bpr_acc_col_capture.sdc``
     - 54583
     - ``4b2f2f9e46dd18acc1482bf4b781926e92a40d575224eb2dd4c80a056d3d0ea4``
   * - ``bpr_acc_col_fast.lib``
     - 438798
     - ``063355eaea3ec3887ebea0680e3c3519c60b013fe3048e37ddae1aa6a96a4a35``
   * - ``bpr_acc_col_fast.spef``
     - 818306
     - ``ae664bf0065fc33a2698302535ac44ea8e71dd144df1f79d027fe7e96ee35d76``
   * - ``bpr_acc_col_func.sdc``
     - 54583
     - ``4b2f2f9e46dd18acc1482bf4b781926e92a40d575224eb2dd4c80a056d3d0ea4``
   * - ``bpr_acc_col_shift.sdc``
     - 54584
     - ``61c3dc544fa0955930f92f544f897fc6c00dcae43e98739737a3f20baa300fff``
   * - ``bpr_acc_col_slow.lib``
     - 416835
     - ``bb1e4d0e9fa6c72fd3400b81a4e0e71057c14cf822c9d8c6f3441831e144b64f``
   * - ``bpr_acc_col_slow.spef``
     - 818306
     - ``b12991feb82adb3422f9bcc3d879798c0f3ec31f8441927cec90f4d8939b2cde``
   * - ``bpr_acc_col_typ.lib``
     - 417622
     - ``bd55bf069ed53cce511b8a9d2ea5e713b0b140e37233387545514d5b865b47ec``
   * - ``bpr_top.gds``
     - 43384862
     - ``c5239999dc020140fb375d29ebe2cb47de81a7a346f6157ed694649870cbc24f``
   * - ``bpr_top.lef``
     - 100409
     - ``1ece4aedaba2c15b6607202e00b5b2a2d38ef17167c3579f7e8aa51fad958b63``
   * - ``bpr_top.v``
     - 7043705
     - ``064950eb21124d08b183095a38100aa8021eb3ac34a406985cc086b3b396bf0b``
   * - ``bpr_top_capture.sdc``
     - 79621
     - ``a2c3389369cb1f7dbe50b53f30bbdc291971ff2a2901d706f03ed345346307a3``
   * - ``bpr_top_fast.lib``
     - 668588
     - ``98b277b606cdf8642a9c23f7600437270ed0b650344657255b01c0ea1fd25491``
   * - ``bpr_top_fast.spef``
     - 13984056
     - ``daaeeeefad3e1ee9a2121f0d6c097a83dff9e706c0ab6015878a94538202acd6``
   * - ``bpr_top_func.sdc``
     - 79621
     - ``40460221c46b111446a9f73c05f79989d60f952a52fe9c61d76c47d02b505ced``
   * - ``bpr_top_shift.sdc``
     - 90733
     - ``0f722528a4a3b3ffef598e0c014d0cb41d9c2ea95c18bce2efe2a8566f0433aa``
   * - ``bpr_top_slow.lib``
     - 662761
     - ``929fdd13a58dda16e81b43ae4766979cc9ca8d010bf94e8c49169a10d5beb413``
   * - ``bpr_top_slow.spef``
     - 13984055
     - ``39a12c7dc4a73c8e6a819a954f99b771a281ab096ab304cb60c55950549226f8``
   * - ``bpr_top_typ.lib``
     - 668705
     - ``c1298e460b5f834debd27bb2dcf5d61a86d81958219e14e8ce58b0ae786c65c9``
