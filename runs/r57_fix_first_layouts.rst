r57_fix_first_layouts: release 1.5's first two top layouts and the first whole sign-off
======================================================================================

Run on the main build folder, December 25, 2026, commits 1de3e33 (RTL, tests, flow) and the work tree before
25aa542. Release 1.3's column was built again from a clean build folder (``make views-bpr_acc_col_lp``) and signed
off: ``SIGNOFF PASS bpr_acc_col_lp: 31 passed`` (power 5.2021 mW, setup +0.624 ns, hold +0.166 ns, its recorded
figures).

Tests before any layout
-----------------------

- ``make fix-tests``: ``short_first_turn_tb`` and ``bank_reset_tb`` print UNIT PASS on release 1.5's source.
- ``make fix-tests-before``: on release 1.4.1's source ``short_first_turn_tb`` fails 6 of 8 cases, flag 3 (tap write)
  or flag 2 (clipped update) in 512 of 512 records of window N+1 for p = 1, 2 and 3, and passes both controls at
  p = 8; ``bank_reset_tb`` fails with 1,899 bank pin changes inside the macro window over 175 resets, on the tap
  banks and all four columns.
- ``signoff run signoff/bpr_top_sp_fix.toml --only lock,design,bench``: the first version of the bank reset (two flops,
  no clock gate) failed 4 of 17 bench runs (``resets``, ``test_modes``, ``drops_clear``, ``addr_error``): the bench's
  bank watch sees ``A_MEN`` at 1 at an edge while ``rst_n`` is low, which the two flops' delay allows. The banks'
  clock gate, closed from the domain's reset, then passed 17 of 17.
- A planted fault showed ``bank_reset_tb`` blind to a change in a hold window when a gate stops the clock: it judged
  changes only at the next bank edge and skipped gaps of more than 1.5 periods. It now judges each edge's hold window
  when the window closes; the fault (the slot counter's bank outputs on the domain's reset) fails with 26 changes.

Layout 1
--------

``make final-bpr_top_fix``: synthesis 27,163 cells, 4,586 registers (release 1.3: 26,755 and 4,508); starting
utilization 53.89% without spares, 54.22% with release 1.4's 32 clusters; route and repair: setup +0.419 ns at slow,
hold +0.108 ns at fast.
Release 1.3's clock tree stage took the banks' gate buffer, six macro clock pins, as a leaf: no tree behind it.
``sclk`` latency at slow ran 2.416 to 4.249 ns (``u_acc_col3/clk`` last; release 1.4: 1.926 to 2.410 ns).

Whole sign-off of layout 1
--------------------------

``signoff run signoff/bpr_top_sp_fix.toml -j 8``, 17:06 to about 17:41 UTC::

    SIGNOFF FAIL bpr_top_sp-fix (not signed off): 29 passed; failed: gatesim, clocks, electrical, record

- ``electrical``: ``A_CLK`` slew of both tap banks 2.594 ns at slow (limit 0.595 ns); the gate buffer's load 617.9 fF
  (limit 600 fF).
- ``clocks``: ``port_skew/shift/slow/tclk`` 1.532 ns against 1.2 ns, the late column branch having moved the tree.
- ``gatesim``: 12 of 24 runs, all at seed 2: ``acc_col1.acc_even read word 107 without its write three edges
  later``. With a random start the bank reset can be low from time 0; a simulator applies an asynchronous reset that
  never falls only at a clock edge, and the banks' gate, closed through the whole reset, gave the columns none.
- ``record``: no row yet for ``bpr_top_sp-fix``.
- ``mutants`` PASS: survivors 12 (bit 4 of ``moved`` at the comparison with ``TAP_MAX``) and 13 (``u_acc_feed.mom_sums``
  never reset), release 1.4.1's two. ``faults`` 21 of 21, the release's three among them. ``power`` 61.409 mW.

Fixes that followed
-------------------

- Release 1.3's clock tree stage takes a gate or gate buffer that drives a macro's clock pin as no leaf (layout 2:
  ``sclk`` latency 2.148 to 2.571 ns at slow; ``--only electrical,clocks,slack,power`` on layout 2: all PASS,
  power 61.677 mW, setup +0.807 ns, hold +0.108 ns).
- The gate's enable becomes ``rst_sync_n | ~stage3``: it opens again once the bank reset has held the pin drivers clear
  for a cycle (commit 25aa542), so the columns take edges in reset. Layout 3 and its sign-off are run r58.
