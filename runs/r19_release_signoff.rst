r19_release_signoff: make signoff from a clean checkout, release candidate
==========================================================================

Commit ``b4dd331`` (the bench with the capture count of the ``test_modes``
run, otherwise the design of r17) was cloned into an empty folder, its
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_OPTIONS=--record`` run there at the pinned thread counts.
It took 38 minutes and ended with exit status 0.
The top's routed DEF is byte for byte that of r17, and every timing,
layout and measurement figure equals r17's.
``runs/signoff.csv`` came out unchanged, since the recorded figures did not
move.

Sign-off, ``bpr_acc_col``::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 0 s
  PASS  structure    6 of 6 items passed, 2 s
  PASS  placement    3 of 3 items passed, 4 s
  PASS  antenna      1 of 1 items passed, 7 s
  PASS  grid         7 of 7 items passed, 8 s
  PASS  crossings    4 of 4 items passed, 9 s
  PASS  equiv        6 of 6 items passed, 9 s
  PASS  rtl          6 of 6 items passed, 11 s
  PASS  macros       7 of 7 items passed, 12 s
  PASS  parasitics   3 of 3 items passed, 20 s
  PASS  corners      15 of 15 items passed, 21 s
  PASS  slack        63 of 63 items passed, 21 s
  PASS  electrical   28 of 28 items passed, 21 s
  PASS  design       14 of 14 items passed, 21 s
  PASS  routing      6 of 6 items passed, 45 s
  PASS  clocks       15 of 15 items passed, 52 s
  PASS  constrained  26 of 26 items passed, 52 s
  PASS  exceptions   3 of 3 items passed, 52 s
  PASS  sdc          29 of 29 items passed, 52 s
  PASS  lvs          10 of 10 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 98 s
  PASS  power        3 of 3 items passed, 110 s
  PASS  ir           2 of 2 items passed, 127 s
  PASS  drc          3 of 3 items passed, 149 s
  PASS  bench        13 of 13 items passed, 154 s
  PASS  gatesim      20 of 20 items passed, 156 s
  PASS  mutants      2 of 2 items passed, 291 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  PASS  faults       2 of 2 items passed, 15 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

Sign-off, ``bpr_top``::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    6 of 6 items passed, 24 s
  PASS  antenna      1 of 1 items passed, 67 s
  PASS  crossings    12 of 12 items passed, 104 s
  PASS  grid         7 of 7 items passed, 130 s
  PASS  placement    3 of 3 items passed, 134 s
  PASS  parasitics   3 of 3 items passed, 155 s
  PASS  electrical   28 of 28 items passed, 156 s
  PASS  slack        72 of 72 items passed, 158 s
  PASS  corners      15 of 15 items passed, 184 s
  PASS  bench        15 of 15 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 242 s
  PASS  routing      6 of 6 items passed, 244 s
  PASS  coverage     3 of 3 items passed, 260 s
  PASS  constrained  26 of 26 items passed, 262 s
  PASS  clocks       21 of 21 items passed, 262 s
  PASS  exceptions   3 of 3 items passed, 262 s
  PASS  sdc          31 of 31 items passed, 263 s
  PASS  macros       11 of 11 items passed, 279 s
  PASS  rtl          7 of 7 items passed, 332 s
  PASS  power        4 of 4 items passed, 392 s
  PASS  gatesim      20 of 20 items passed, 394 s
  PASS  ir           2 of 2 items passed, 453 s
  PASS  lvs          11 of 11 items passed, 460 s
  PASS  mutants      2 of 2 items passed, 576 s
  PASS  drc          3 of 3 items passed, 1254 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 66 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record

Mutants, both levels on the same draw as r17:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``bpr_acc_col``
     - 28 of 30
     - 19 of 20
     - 15, 26 (all), 97 (control)
   * - ``bpr_top``
     - 28 of 30
     - 18 of 20
     - 8, 34 (all), 104, 109 (control)

Survivor 98 of the top (the ``sclk`` controller's pulse-logic reset
inverted), which r17 left, is caught by the capture count of the
``test_modes`` run.
Survivor 22 (the ``sclk`` controller's gate clock inverted) was caught in
r17 already, by the three-edge check of the ``sclk_stop`` run.

The project's own checks on this build all passed, with the figures of
r17: clock report (``sclk`` 2.182 ns and 0.246 ns, ``cclk`` 2.081 ns and
0.519 ns at worst), flat timing (setup +0.777 ns, hold +0.061 ns), scan
flush of 8 chains (2,306 bits), the four-state check on RTL and netlist, the
controller simulation in 7 of 7 phasings, and the stricter antenna deck
with no finding at either level.
The layout pictures in ``doc/images`` were drawn from this build.
