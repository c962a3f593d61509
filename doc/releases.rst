Releases
========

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
