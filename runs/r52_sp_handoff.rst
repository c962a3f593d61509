r52_sp_handoff: hand-off views of release 1.4
=============================================

``make sp-handoff SP_HANDOFF_LEVELS=bpr_top_sp`` (commit 22dc974's ``handoff_sp.mk``) on the main build, whose
``bpr_top_sp`` layout is run r48's (equal SHA-256 of ``final.def``, ``final.gds`` and ``final.v`` in run r51's clean
build), with run r48's sign-off folder, on 4 threads:

- 22 files in ``build/handoff_sp``: the top named ``bpr_top_sp`` and release 1.3's column views, the Liberty of each
  corner, the SDC of each mode, SPEF at slow and fast dated at the Unix epoch, netlists, GDS, LEF and a manifest;
- guards: the sign-off's DEF is the build's layout, and the sign-off read the six column files that the hand-off
  sessions read and hand off;
- built a second time, and once with the column's views written afresh: every SHA-256 equal.

Read back (``make sp-handoff-check``): manifest and the four SPEF date lines; the column and the top linked at slow,
typical and fast; the SDC of ``func``, ``shift`` and ``capture``; abstracts of 198 pins (top) and 131 pins (column) on
release 1.1's pin rules; the GDS with 10 SRAMs and 4 columns in a 2165.28 x 1353.24 um outline; the column linked
inside the top at all three corners: pass.

Cell names (``make sp-cell-names``): 209 names shared with release 1.1's views, 205 with release 1.2's and 214 with
release 1.3's, each with equal content.
The views of releases 1.1, 1.2 and 1.3 were rebuilt in this build by their own targets from their released layouts
and sign-off folders (runs r33 and r45), with their released SHA-256 (release 1.1's SPEF files differ in their date
line alone).
Release 1.4.1 against release 1.4 did not run: release 1.4.1 has no views yet.

Liberty against sign-off (``make sp-liberty-vs-signoff``): +0.005 to +0.032 ns pessimistic over 96 port groups and
checks in ``func`` and ``capture`` at slow and fast.

Bad cases: an abstract whose macro keeps the name ``bpr_top_lp`` (``sp-handoff-check-bad``), a sign-off that read
another column GDS and a file the run did not read (``sp-handoff-inputs-bad``), release 1.3's top under the name
``bpr_top_sp`` and a missing views folder (``sp-cell-names-bad``): each fails on its own reason.

Release 1.4.1's views wait for a whole sign-off of its present layout (run r51).
