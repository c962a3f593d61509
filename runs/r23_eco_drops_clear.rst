r23_eco_drops_clear: the ECO of release 1.1 on release 1.0's routed top
=======================================================================

``make eco-final`` on commit a46b40d takes release 1.0's routed top, rebuilt from the frozen scripts and RTL, and
makes the drop count clear of ``eco/drops_clear.patch`` in it.
The ECO stages ran in ``build/bpr_top_eco`` on four threads in about 70 s.
Its sign-off is run r24.

Patch
-----

Synthesis of the patched RTL with the release's settings gives 26,046 cells and 4,364 registers, against 26,061
and 4,357 for release 1.0 (sign-off's ``synth_cells``).
Of the 13,994 registers and outputs that both netlists hold, 12,212 have cones of the same graph, 1,753 are proved
equal by SAT and 29 differ: ``drop_count`` [15:0], ``reg_rdata`` [8] and [9], the port's ``state`` [1:0],
``reg_ack``, ``cmd_error``, the time-out ``timer`` [5:0] and ``waiting``.
The seven new registers are ``u_fifo.clear_taken``, ``u_fifo.u_clear_sync.stage1`` and ``stage2`` and
``u_count_cdc.snapshot[28]`` on ``sclk``, and ``u_reg_port.clear_request``, ``u_count_cdc.clear_answer`` and
``u_tapcmd_cdc.clear_waiting`` on ``cclk``.

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - cone cells of the 36 changed registers
     - 212
   * - buffer joining a net of 8 pins
     - 1
   * - scan flops
     - 7
   * - ``cclk`` leaf buffer ``eco_clock_leaf_0``
     - 1
   * - hold buffers of the repair
     - 2
   * - added, in all
     - 223
   * - swept release cells of the old cones
     - 81
   * - release cells moved or resized
     - 0

Fill is taken out where new cells land (292 cells) and placed again in the gaps (374 cells).
The net growth is 142 cells, more than the 60 to 120 of the plan, because the read mux of ``reg_rdata`` [8] and [9]
and the timer's cones come back whole.

Clock leaves and chains
-----------------------

.. list-table::
   :header-rows: 1

   * - new flop
     - clock leaf, pins before and after
     - chain, flops before and after
   * - ``snapshot[28]``
     - ``clknet_leaf_515__00449_``, 7 to 8
     - 1, 749 to 750
   * - ``clear_taken``
     - ``clknet_leaf_516__00449_``, 7 to 8
     - 2, 749 to 750
   * - ``u_clear_sync.stage2``
     - ``clknet_leaf_514__00449_``, 7 to 8
     - 3, 749 to 750
   * - ``u_clear_sync.stage1``
     - ``clknet_leaf_511__00449_``, 7 to 8
     - 4, 749 to 750
   * - ``clear_waiting``
     - ``clknet_leaf_35__00448_``, 7 to 8
     - 7, 494 to 495
   * - ``clear_request``, ``clear_answer``
     - new leaf ``eco_clock_leaf_0`` on ``clknet_5_4__f__00448_`` (7 to 8 pins), 2 pins
     - 7, 492 to 494

The ``sclk`` chains then hold 749 or 750 flops, a spread of 1.
No ``cclk`` leaf with fewer than 8 pins lies within 56.6 um (the tree's 90th-percentile leaf span) of
``clear_request`` and ``clear_answer``; the nearest, ``clknet_leaf_35__00448_``, lies 110.7 um off.
That is the one exception of the clock tree: a new leaf buffer.
``snapshot[28]`` adds 395.5 um of chain wire in chain 1, the longest hop of the seven.

Held route
----------

The 339 nets on changed cells are routed in a scratch session in which 31,584 nets are special (512,115 boxes).
Held metal shut in pins of new cells in the first three rounds, and 53 new cells moved to free places; the fourth
round routed clean.
After the splice, 31,586 release nets have their wiring byte for byte and 118 release nets are routed again.
The held route left one hold miss in ``shift`` at fast, -0.037 ns at ``u_clear_sync.stage1/D``, where
``clear_request`` reaches the synchronizer with both domains on ``tclk``.
The repair put 2 hold buffers there and routed their 3 nets held, in one round.
The final stage found 0 antenna violations, 0 DRC violations and 0 wiring faults.

Flow slack
----------

The ECO stages time the layout with the flow's extraction (func: slow, fast; shift: shift_slow, shift_fast).

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - release 1.0
     - ECO routed
     - ECO final
   * - slow setup
     - 0.915
     - 0.908
     - 0.908
   * - fast setup
     - 0.703
     - 0.704
     - 0.704
   * - slow hold
     - 0.350
     - 0.350
     - 0.350
   * - fast hold
     - 0.120
     - 0.120
     - 0.120
   * - shift_slow hold
     - 0.350
     - -0.029
     - 0.350
   * - shift_fast hold
     - 0.120
     - -0.037
     - 0.120

Sign-off goals
--------------

The goals of ``bpr_top-eco`` on the frozen check's figures come from the stage counts above.
A first set came from an earlier patch, which kept no state code of the register port (228 cells added); that
ECO was checked with ``--only frozen`` alone, and read 428 nets routed again against a goal of 348, which had left
out the 85 nets that the sweep removes.
The goals were set again from the final patch before its first sign-off run: at most 223 cells added, 81
removed, none moved or resized, and 427 nets routed again (339 + 3 + 85).

Exceptions of the frozen check, each with its reason:

- ``placement``: the 81 swept cells, each a cell of a replaced cone that no live cell reads.
- ``clock_tree``: the seven new flops, which are new sinks of their leaves, and ``eco_clock_leaf_0``, since no
  ``cclk`` leaf with room lies in reach of two of them.

Not checked here
----------------

The stage's slack uses the flow's extraction; sign-off's, with its parasitics, is in run r24.
The chain hop of ``snapshot[28]`` is timed by sign-off in ``shift`` only, as every chain link is.
