r18_handoff: hand-off views of the clean-checkout build, read back
==================================================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran in
the clean checkout of run r17 (commit ``4b7c5e7``), on the layouts that its
``make signoff`` built and signed off.
``make handoff`` kept every layout stage and wrote the views in 21 s.

Read-back
---------

``make handoff-check`` passed all 20 checks::

  PASS manifest: 22 files, sizes and SHA-256 as listed
  PASS link bpr_acc_col slow: 131 ports alike in netlist, LEF and Liberty; bpr_acc_col_standin links 1 masters, 1 of them bpr_acc_col
  PASS link bpr_acc_col typ: 131 ports alike in netlist, LEF and Liberty; bpr_acc_col_standin links 1 masters, 1 of them bpr_acc_col
  PASS link bpr_acc_col fast: 131 ports alike in netlist, LEF and Liberty; bpr_acc_col_standin links 1 masters, 1 of them bpr_acc_col
  PASS sdc bpr_acc_col func: 258 port delays, every object matched, every endpoint constrained or untimed by the specification (0 patterns)
  PASS sdc bpr_acc_col shift: 258 port delays, every object matched, every endpoint constrained or untimed by the specification (0 patterns)
  PASS sdc bpr_acc_col capture: 258 port delays, every object matched, every endpoint constrained or untimed by the specification (0 patterns)
  PASS abstract bpr_acc_col: 131 signal pins on their sides and layers, Metal1 to Metal5 closed, supply pins on TopMetal1 straps: VSS 11 on the 76.8 um pitch and 1 more; VDD 10 on the 76.8 um pitch and 1 more
  PASS gds bpr_acc_col: top cell bpr_acc_col, 35 layers and datatypes, all the kit's, outline 801.12 x 333.90 um, RM_IHPSG13_1P_256x64_c2_bm_bist x 2, 0 instances of renamed copies; nothing on TopVia2 or TopMetal2
  PASS link bpr_top slow: 198 ports alike in netlist, LEF and Liberty; bpr_top_standin links 1 masters, 1 of them bpr_top
  PASS link bpr_top typ: 198 ports alike in netlist, LEF and Liberty; bpr_top_standin links 1 masters, 1 of them bpr_top
  PASS link bpr_top fast: 198 ports alike in netlist, LEF and Liberty; bpr_top_standin links 1 masters, 1 of them bpr_top
  PASS sdc bpr_top func: 350 port delays, every object matched, every endpoint constrained or untimed by the specification (2 patterns)
  PASS sdc bpr_top shift: 384 port delays, every object matched, every endpoint constrained or untimed by the specification (0 patterns)
  PASS sdc bpr_top capture: 350 port delays, every object matched, every endpoint constrained or untimed by the specification (2 patterns)
  PASS abstract bpr_top: 198 signal pins on their sides and layers, Metal1 to Metal5 closed, supply pins on TopMetal1 straps: VSS 28 on the 76.8 um pitch and 1 more; VDD 28 on the 76.8 um pitch and 0 more
  PASS gds bpr_top: top cell bpr_top, 36 layers and datatypes, all the kit's, outline 2165.28 x 1353.24 um, RM_IHPSG13_1P_256x64_c2_bm_bist x 10, bpr_acc_col x 4, 0 instances of renamed copies; nothing on TopVia2 or TopMetal2
  PASS link bpr_acc_col slow: 131 ports alike in netlist, LEF and Liberty; bpr_top links 60 masters, 4 of them bpr_acc_col
  PASS link bpr_acc_col typ: 131 ports alike in netlist, LEF and Liberty; bpr_top links 60 masters, 4 of them bpr_acc_col
  PASS link bpr_acc_col fast: 131 ports alike in netlist, LEF and Liberty; bpr_top links 60 masters, 4 of them bpr_acc_col

``make handoff-check-bad`` saw each of its ten planted faults fail its check
for that fault::

  handoff-check-bad: all ten planted faults failed as expected

Files
-----

The views are not committed.
The manifest that ``make handoff`` wrote, with each file's size in bytes and
its SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``bpr_acc_col.gds``
     - 3130686
     - ``34d8aba5246e413d9b2ad4c2bb299d15d4860777d97d8ca5f184997ccb7d3daf``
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
     - ``1ec5d670126f77c185d8e529c2517480221b1c77aae06c8c9d2b028b52a3642f``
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

The column's ``func`` and ``capture`` SDCs are equal, since the column has
no clock controller and both modes time its functional paths alone.
The comparison of the Liberty with the sign-off timing is in the
integration notes, under Timing model check.

Not checked: the fast SPEF's completeness, and timing with the typical
Liberty; the link check links every corner but times none.
