r50_lp_handoff: release 1.3's hand-off views, on the first routed top
=====================================================================

The build folders of both levels are those of commit 30b249c: ``bpr_acc_col_lp`` routed with its load enables and
one buffer a gate (``final.def`` SHA-256 ``518a88ff...``), and ``bpr_top_lp`` routed with its repair round on that
column (``final.def`` SHA-256 ``34a03c89...``).
On commit 3bb619e every stage of both levels keeps its stamp, from ``eco-src`` to ``final-bpr_top_lp``.

Sign-off of both layouts, one run each with ``-j 2``::

    signoff run signoff/bpr_acc_col_lp.toml --only slack --out build/signoff/bpr_acc_col_lp
    PASS  slack        63 of 63 items passed
    figures: period_ns=7.5 setup_slack_ns=0.55927 hold_slack_ns=0.15967
    signoff run signoff/bpr_top_lp.toml --only slack --out build/signoff/bpr_top_lp
    PASS  slack        72 of 72 items passed
    figures: period_ns=7.5 setup_slack_ns=0.83701 hold_slack_ns=0.097535
    signoff run signoff/bpr_top_lp.toml --only frozen --out build/so_lp_frozen
    PASS  frozen       4 of 4 items passed

The frozen check holds the top's ports, pin positions, pin order and outline equal to release 1.1's routed layout.
No whole sign-off of these two layouts has run, so the power table of the integration notes reads "to be run".

The Liberty against sign-off
----------------------------

The first ``make lp-liberty-vs-signoff`` passed the top and failed the column in 9 port groups and checks, each in
all three modes (27 findings)::

    FAIL liberty bpr_acc_col_lp func slow y_bins: setup at y_bins[9] (setup_rising), data fall is 0.014 ns better than sign-off
    FAIL liberty bpr_acc_col_lp func slow scan_in: setup at scan_in (setup_rising), data fall is 0.013 ns better than sign-off
    FAIL liberty bpr_acc_col_lp func slow y_valid: setup at y_valid (setup_rising), data fall is 0.013 ns better than sign-off
    FAIL liberty bpr_acc_col_lp func slow scan_out: clock to scan_out, early, data fall is 0.008 ns better than sign-off

Each failing setup or recovery ends at a register behind a clock gate (``y_bins_q``, ``rd_addr_q``, ``rd_par_q``, and ``even_word[0]``,
which ``scan_in`` reaches) or at a gate's enable (``y_valid`` at ``clockgate$_48``).
The column's views then took the grade's margins, 10 ps on checks and 15 ps on delay arcs, and they are byte for
byte the column views that the top's layout and sign-off read.
The hand-off's column views now take 25 ps on both; the top keeps the grade's 20 ps and 15 ps.
Then, on commit 3bb619e:

.. list-table::
   :header-rows: 1

   * - level
     - port groups and checks, modes
     - pessimism, slow and fast
   * - ``bpr_top_lp``
     - 96, ``func`` and ``capture``
     - +0.007 to +0.030 ns
   * - ``bpr_acc_col_lp``
     - 144, ``func``, ``capture`` and ``shift``
     - +0.001 to +0.053 ns

Hand-off and read-back
----------------------

``make lp-handoff`` ran twice into an empty ``build/handoff_lp``; both manifests are equal, every file.
A third build, before the column's margins changed, took its parasitics from another extraction of the same two
layouts, whose ``*DATE`` lines read ``07:13:06`` and ``07:17:17`` where this run's read ``07:26:00`` and
``07:26:31`` (December 24, 2026); its SPEF, GDS, LEF, netlist and SDC files have this run's SHA-256.
Every SPEF file's ``*DATE`` line reads ``"00:00:00 Thursday January 1, 1970"``.

- ``make lp-handoff-check``: manifest, SPEF dates, links at three corners, SDC of three modes, abstract and GDS of
  both levels and the column linked into the top's netlist, all pass.
- ``make lp-handoff-check-bad``: the column abstract under the grade's column name, a SPEF with the extraction's date
  and a SPEF without a date line each fail, for that reason alone.
- ``make lp-handoff-rename-bad``: the footprint's old name fails the rename and leaves no copy.
- ``make lp-cell-names``: 209 names shared with release 1.1's views and 205 with release 1.2's, each with equal
  content.
- ``make lp-cell-names-bad``: the column's views under release 1.2's column name fail on that name in the GDS, LEF,
  Liberty and netlist, and on its three Liberty libraries.
- ``make lp-power-table-bad``: a report of power at the fast corner fails the table and writes nothing.

The views of releases 1.1 and 1.2 in ``build/handoff`` and ``build/handoff_s150`` were read only; both manifests
verify.

.. list-table:: Manifest of ``build/handoff_lp``, as ``scripts/handoff_manifest.py`` wrote it
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``bpr_acc_col_lp.gds``
     - 2963884
     - ``e4504161c3025ed9c60efe5e752199a3580085b90922995fe3ffc57238d17042``
   * - ``bpr_acc_col_lp.lef``
     - 52686
     - ``938d838e7714a0bd83f326769720a11137fdaea5a208b158fb798427956786e3``
   * - ``bpr_acc_col_lp.v``
     - 286951
     - ``f5f5002ecd1447f901b9a2bb1d5a64470a85ffe29f91362e844698c6a39112f1``
   * - ``bpr_acc_col_lp_capture.sdc``
     - 54586
     - ``aa11f76a6b1ee35561a02b87c4235cacc8afac92260e0e56b78c4c538ae8abcb``
   * - ``bpr_acc_col_lp_fast.lib``
     - 433996
     - ``7349f3b3bb1744a996ad1b0c5f13cb43bbdce9e9ec98f7e1c65c8e3ec5343d00``
   * - ``bpr_acc_col_lp_fast.spef``
     - 1798252
     - ``c98d11b543e3e50241db2eb142e392852a474b1f860f159a54bddbe1c81a1b16``
   * - ``bpr_acc_col_lp_func.sdc``
     - 54586
     - ``aa11f76a6b1ee35561a02b87c4235cacc8afac92260e0e56b78c4c538ae8abcb``
   * - ``bpr_acc_col_lp_shift.sdc``
     - 54587
     - ``814db3a9669fe6b891f0ff47fffe7beafac6f808858b22a2a69057cd37d6c4ce``
   * - ``bpr_acc_col_lp_slow.lib``
     - 423452
     - ``61fcbbccc1f52ad92ff48cc837fc6a63b62f38e18363d2707f639419644b60e1``
   * - ``bpr_acc_col_lp_slow.spef``
     - 1798252
     - ``06cc43ab9df7b9ffa3197f7bc6b69c9b0fe2f3982b9b7c4d4f79216c6230bc03``
   * - ``bpr_acc_col_lp_typ.lib``
     - 430585
     - ``e3d340189e342db41dd0bce4436bd42192c696b286fdfb1a5c8148d73fe4755b``
   * - ``bpr_top_lp.gds``
     - 44009810
     - ``b30e947e0f337b61dd2e143ee4e8252c70724e43b9252bec9218b868faef3e82``
   * - ``bpr_top_lp.lef``
     - 99726
     - ``ca67d58a4784f77f740ba2e4df0621b6e23faffc186d3269e6da09cadf294fa5``
   * - ``bpr_top_lp.v``
     - 7076649
     - ``b89d5c70e03577ac45aa43376db26bb48c7d6a40e3ad99a1eadb0cdc620001c5``
   * - ``bpr_top_lp_capture.sdc``
     - 79346
     - ``c4e90c3ec36171d36d2c533687c1e5454f1c0de3ad045c03656ac83443422d4d``
   * - ``bpr_top_lp_fast.lib``
     - 664212
     - ``da4b900eaaced1b5e1db44cb66628481dbd2f9a62ae9e040384f084f730f546a``
   * - ``bpr_top_lp_fast.spef``
     - 36240836
     - ``4b4c30a30d71b9ac6f154655fce24f0077d3dd36c47417e2c7eecff5d1cf73f6``
   * - ``bpr_top_lp_func.sdc``
     - 79346
     - ``0a9da42f6a8416c4d0530a022ee6763d6a4f8f87d1a453e16a78bd11e366d007``
   * - ``bpr_top_lp_shift.sdc``
     - 86134
     - ``17af8e4664ae60dfdcc93263bcdef960f8b0393330a0ccced231b869d0c6699b``
   * - ``bpr_top_lp_slow.lib``
     - 673767
     - ``8f8e425359a78d59a5e50471c59039acee28bbeef4f046f90f4c594d6b1566f8``
   * - ``bpr_top_lp_slow.spef``
     - 36240836
     - ``e0166d517c70f2f9d50d7d80e692dad5ab945d25f6eced322763438ac7333e62``
   * - ``bpr_top_lp_typ.lib``
     - 675645
     - ``0b32b4adb943e44bce9f0798d9abd1c449741a8afa1812e12033bdea4ae291b9``
