r25_release_1_1: release sign-off and hand-off views of release 1.1
=====================================================================

On the build of run r24 (commit a46b40d), ``signoff run signoff/<config>.toml --release`` ran for ``bpr_acc_col``
and ``bpr_top-eco``, each into a folder of its own under ``build/signoff_release``, one after the other on 8 cores,
with ``runs/signoff.csv`` as r24 recorded it and nothing open::

    SIGNOFF PASS bpr_acc_col: 30 passed; not applicable: frozen, rebuilt, levels, goals
    SIGNOFF PASS bpr_top-eco: 33 passed; not applicable: rebuilt

At the release bars the record check holds all 19 recorded figures of ``bpr_top-eco`` within 2%, the goals check
its 11 goals (the frozen figures among them), and the column's mutants are judged by the top's bench alone.
In this run the proof of the mutant ``u_acc_feed.mom_sums`` without reset again finished in time, and it was
replaced as equivalent.

Hand-off views
--------------

``make handoff HANDOFF_TOP_BUILD=build/bpr_top_eco HANDOFF_SIGNOFF_TOP=build/signoff/bpr_top-eco`` wrote release
1.1's views from the ECO'd top and the column, each corner's Liberty in a session of its own and from sign-off's
SPEF of that corner.
``make handoff-check`` read each back (20 checks pass), ``make handoff-check-bad`` saw its ten planted faults fail,
``make liberty-vs-signoff`` passed at both levels (96 and 144 port groups and checks, every re-timed path within
1 ps of sign-off's slack; pessimism +0.000 to +0.017 ns at the top and +0.004 to +0.041 ns in the column), and
``make liberty-vs-signoff-bad`` failed as it must, on the lowered ``rd_en`` hold (0.039 ns better than sign-off).

The manifest, as ``scripts/handoff_manifest.py`` wrote it:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``bpr_acc_col.gds``
     - 3130686
     - ``bda8986ca0de2005fd30300c82d09cf7c962bdb5476117b4b3276d1d972b3420``
   * - ``bpr_acc_col.lef``
     - 52135
     - ``fc2ff20a88f8b313979d453f9ee5d3da2f627f497bf4c6ddd1b010222951126d``
   * - ``bpr_acc_col.v``
     - 308191
     - ``f05a64fdac4a4ad8f796278075c6a4e7715c0aa34591280c848353f3f8e06c05``
   * - ``bpr_acc_col_capture.sdc``
     - 54325
     - ``fff070df04de3edce38db4538828c402a3eb791f9c1d35be0e5f7a14d7c81081``
   * - ``bpr_acc_col_fast.lib``
     - 448581
     - ``ff33e97839398f13735bb9da30e3cda8864b4ff40eae77d1a669aa2836c34046``
   * - ``bpr_acc_col_fast.spef``
     - 1887646
     - ``fd87b2917a6076285fc3810a11e89c5d49a3f1641fcc25a562ed54aaed7a3f31``
   * - ``bpr_acc_col_func.sdc``
     - 54325
     - ``fff070df04de3edce38db4538828c402a3eb791f9c1d35be0e5f7a14d7c81081``
   * - ``bpr_acc_col_shift.sdc``
     - 54326
     - ``aa1bb471363ffef4f051ae41f036f941441809a1345e3f931f66dc9239f381e6``
   * - ``bpr_acc_col_slow.lib``
     - 424567
     - ``3a3d724a8aa7aabd9bdd21425dee152b5e6deb9703968eb3db8ae6acab56070e``
   * - ``bpr_acc_col_slow.spef``
     - 1887646
     - ``c7c558f4fc8fb2c9fb5edf18ff159c5b4a0b6cedbe2b73cf21f3a1e941279c3b``
   * - ``bpr_acc_col_typ.lib``
     - 424330
     - ``92c49393950043b57507024645191f8161e27a974655542853dee41b42a784d1``
   * - ``bpr_top.gds``
     - 43583652
     - ``5c42e95dc078c3aff80d65b071cccb079003ed52a4ae68f11f02c354437fbe62``
   * - ``bpr_top.lef``
     - 100409
     - ``c1994117e478c6aa303357bb6bc4136e72f218c1038a30f2a71a25803ac79f38``
   * - ``bpr_top.v``
     - 7062524
     - ``5ab58b2dbca9c41cf1c39fb9cbbaf22cce8e1d15d5a5ef1694e954ef634913e5``
   * - ``bpr_top_capture.sdc``
     - 80757
     - ``1518ad258fda1012513ed21e90ad97032d73d8688198e4689cc2177f2b899cdf``
   * - ``bpr_top_fast.lib``
     - 663416
     - ``6718d244ede600792e4243c19ac08fe59839f3e40dab1ca7be3e3ab04ec4b90d``
   * - ``bpr_top_fast.spef``
     - 35259611
     - ``0504a1f65cec11debc16accced8786fce285b9f717ab7ee03c8a466adc2164be``
   * - ``bpr_top_func.sdc``
     - 80757
     - ``9d35fd741982358622e5c9f1c3c5fc012a2e635f79a09c53211152977ef9c174``
   * - ``bpr_top_shift.sdc``
     - 90733
     - ``b7f4d0dcc383a50fff30322a00d5927adb8a42b7b52d3bceed99f9e09967a9aa``
   * - ``bpr_top_slow.lib``
     - 672460
     - ``fc5997c20cab91300426edd9b1962c2d4b8c324c53c41d7a542cb88f4713b53e``
   * - ``bpr_top_slow.spef``
     - 35259611
     - ``493c1d442f0428e312e42bb7100733f69a7f89920785dbe0d3244571311bc8cf``
   * - ``bpr_top_typ.lib``
     - 674768
     - ``8e1c041bc1b934701ef1c3dffbaf13af766d6bc6e6231d6f3925461df203ea39``

The GDS files' digests equal those of a build of the same sources in another build folder: the GDS holds no write
time since commit fe2c86e's change to ``flow/gds.py``.
The SPEF files are sign-off's own, which give slow and fast the same netlist and their own capacitance scale.
The typical Liberty was written but is not compared with sign-off.
