r32_release_1_2: release sign-off and hand-off views of release 1.2 (grade S150)
===============================================================================

On the build of run r31 (commit 1a51800), ``signoff run signoff/<config>.toml --release -j 8`` ran for
``bpr_acc_col_s150`` and then ``bpr_top_s150``, each into a folder of its own under ``build/signoff_release``, with
``runs/signoff.csv`` as run r31 left it and ``signoff/pending`` empty::

    SIGNOFF PASS bpr_acc_col_s150: 30 passed; not applicable: frozen, rebuilt, levels, goals
    SIGNOFF PASS bpr_top_s150: 33 passed; not applicable: rebuilt

At the release bars the record check holds the 17 recorded figures of the column and the 19 of the top within 2%,
the top's goals check its 5 goals, and frozen its 4 items against release 1.1's pins.
Judged by the top's bench alone, the column's mutants are 26 of 30 and 15 of 20 caught (bars 85% and 70%); the
survivors there are ``rd_par_q`` stuck at 0 in ``read_even``, ``rd_en_q`` stuck at 1 in ``read_odd``, ``rd_en_q``
without reset and ``~write_odd`` stuck at 1 in ``read_odd`` (all), and ``rd_par_q`` inverted, ``~rd_par_q`` stuck at 1
(twice) and ``add_valid & add_last`` stuck at 1 (twice) in ``sum_bins`` (control).
The top's survivors are run r31's four.

Hand-off views
--------------

On the same build, ``make handoff HANDOFF_TOP_BUILD=build/bpr_top_eco HANDOFF_SIGNOFF_TOP=build/signoff/bpr_top-eco``
wrote release 1.1's views into ``build/handoff`` and ``make s150-handoff`` the grade's into ``build/handoff_s150``.
The first grade hand-off's top GDS differed from run r30's in its bytes at the same size: the rename step wrote the
GDS with its write time. From commit 83d65c6 it writes none; ``make s150-handoff`` ran twice more with that script
and both manifests are equal, every file. Then:

- ``make s150-handoff-check``: every view of both levels read back; ``make s150-handoff-check-bad`` fails on the
  release name, as it must;
- ``make s150-cell-names`` against release 1.1's views: 206 names on both sides, each with equal content;
- ``make s150-liberty-vs-signoff``: no arc more than 5 ps better than sign-off; pessimism +0.003 to +0.035 ns at the
  top (96 port groups and checks) and -0.005 to +0.058 ns in the column (144), as in run r30;
- ``make s150-controller-results`` wrote the grade's controller page from run r31's logs: 7 of 7 runs pass at slow
  and at fast.

.. list-table:: Manifest of ``build/handoff_s150``, as ``scripts/handoff_manifest.py`` wrote it
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``bpr_acc_col_s150.gds``
     - 3113866
     - ``89af5e0443f90ab722e8179483c7eddee000e61eac87ca1d28d8b9278748df3c``
   * - ``bpr_acc_col_s150.lef``
     - 52159
     - ``fed0b23e18147ad12d948298c6b45a187d0382a1ba7c2f4f51cbd683f0602c7e``
   * - ``bpr_acc_col_s150.v``
     - 311859
     - ``928fc9b86656fa8ed82c6bcbd3b931a87ab0a6aba74864003c7e443c57d98da4``
   * - ``bpr_acc_col_s150_capture.sdc``
     - 54330
     - ``6fdc7f67ee9961cbf169ef73804372ffb22750beeae0a7733c0b420fbf1a1f48``
   * - ``bpr_acc_col_s150_fast.lib``
     - 451745
     - ``d67ee1e5191bed0edec62a48d143e12d129a9d3fef1d4271151ef1e267b18b4f``
   * - ``bpr_acc_col_s150_fast.spef``
     - 1955341
     - ``1f1929ab5ed7458155bb1218a260e48cd66e5beeb381e039d7a68a8a33864b4e``
   * - ``bpr_acc_col_s150_func.sdc``
     - 54330
     - ``6fdc7f67ee9961cbf169ef73804372ffb22750beeae0a7733c0b420fbf1a1f48``
   * - ``bpr_acc_col_s150_shift.sdc``
     - 54331
     - ``afe3660cf528f14bf14276b5bc1ea00658bd8808e0e491b94a74f08405834e18``
   * - ``bpr_acc_col_s150_slow.lib``
     - 425084
     - ``6bd020761e0fa6bcc6c9dbdbd9b8970064a47334c44173185f9760990982bbd3``
   * - ``bpr_acc_col_s150_slow.spef``
     - 1955341
     - ``78aa1e85c648dc63e91c879017ada8f43c0815956d0dc48138220d7754c00fd4``
   * - ``bpr_acc_col_s150_typ.lib``
     - 436073
     - ``b028a06cc3876585e208304ad2045363141c32f2356bbd718b5bc4e3565b412c``
   * - ``bpr_top_s150.gds``
     - 43025526
     - ``1e1fb1174305f1c282ec808ecb0b39feba78cdbf43f99a36730b06ef18ca368e``
   * - ``bpr_top_s150.lef``
     - 102485
     - ``82de2d383ee9b115a601adcbfac8032af51ba08eee36249a85256c94cab34e64``
   * - ``bpr_top_s150.v``
     - 7037400
     - ``3ac226cc54154d9168168b935a4d97ecdf115066e4555fd4a1dc996b9a929bc2``
   * - ``bpr_top_s150_capture.sdc``
     - 82294
     - ``e13237a7e88e7b94383699f8e39bfd5e3be49427d3410cdfff5d3566c59f6689``
   * - ``bpr_top_s150_fast.lib``
     - 676779
     - ``f566f43078723a3c6e23c113bf20914cbdd97410d395e9deee00741812e9d8b0``
   * - ``bpr_top_s150_fast.spef``
     - 34980159
     - ``3bf70c5c57018a46668465e856bf2fa232e930380eca733bf7c0a975668315fd``
   * - ``bpr_top_s150_func.sdc``
     - 82294
     - ``4cbd1f854e838ddbecd7871194780c81da1f95a53b21a76f64423e4d61737190``
   * - ``bpr_top_s150_shift.sdc``
     - 85374
     - ``92888ab7f16d8e8a1558232eaaf1cd6fc15598f9b331c8bb3b35a029c7825141``
   * - ``bpr_top_s150_slow.lib``
     - 663398
     - ``d4f27dab4f419f258804fc83f481d9bccf458ee730acff1e441ce0cd71062a3f``
   * - ``bpr_top_s150_slow.spef``
     - 34980159
     - ``4d399cec6a9f5deb5cb3fe268eddf14ffa0decf2b7a724279b4c7bfcf728ab8c``
   * - ``bpr_top_s150_typ.lib``
     - 675235
     - ``99010ec91b8f42c1d3d156b37916f2cde5dae2c88428d5c112c41463a85c280a``
