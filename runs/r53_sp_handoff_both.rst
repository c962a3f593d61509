r53_sp_handoff_both: hand-off views of releases 1.4 and 1.4.1
=============================================================

``make sp-handoff sp-handoff-check sp-cell-names sp-liberty-vs-signoff SP_HANDOFF_BUILD=
SP_HANDOFF_BUILD_MECO=/var/cache/narwhal-bpr/clean18_build/bpr_top_sp_meco
SP_HANDOFF_SIGNOFF_MECO=/var/cache/narwhal-bpr/clean18_build/signoff/bpr_top_sp_meco`` on the main build of commit
4d2e494, 03:53 to 03:57 UTC on December 25, 2026, on 4 threads.
Release 1.4 comes from the main build and run r48's sign-off, whose layout equals run r51's byte for byte; release
1.4.1 from run r51's build and whole sign-off.

- ``sp-handoff``: 33 files in ``build/handoff_sp``; each sign-off's DEF is its build's layout; release 1.4's sign-off
  read the 6 column files handed off, release 1.4.1's 7 files, the same column and release 1.4's base.
- ``sp-handoff-check``: manifest of 33 files, six SPEF date lines at the Unix epoch, both tops linked at slow, typical
  and fast with 198 ports alike in netlist, LEF and Liberty, the column linked in each top, the SDC of each mode:
  pass.
- ``sp-cell-names``: release 1.4 shares 209, 205 and 214 names with releases 1.1, 1.2 and 1.3; release 1.4.1 209, 205,
  214 and 219 with releases 1.1, 1.2, 1.3 and 1.4; each name with equal content.
- ``sp-liberty-vs-signoff``: each top +0.005 to +0.032 ns pessimistic over 96 port groups and checks in ``func`` and
  ``capture`` at slow and fast; no arc more than 5 ps better than sign-off.
