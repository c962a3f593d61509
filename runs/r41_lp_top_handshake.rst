r41_lp_top_handshake: release 1.3's top with the register port's handshake flops off the chains
===============================================================================================

Cause
-----

Runs r39 and r40 failed the locked bench's ``test_modes`` run on the routed top (``gatesim``, ``final/test=test_modes``).
The run shifts 24 and then 12 ``tclk`` cycles of random ``scan_in`` data, and reads ``ID`` in a ``cclk`` capture.
It expects ``reg_ack`` low after the ``sclk`` capture and the ``ID`` word after the two ``cclk`` capture edges.
That holds only where the register port is idle when the capture starts.
On a chain, the port's flops hold what the chain shifted into them.
Chain 7 (``cclk``, 495 flops, stitched by location) held ``u_cclk_side.u_reg_port.state`` at positions 263 and 264.
After 36 shifts they held the functional values of the flops 36 positions earlier, ``u_tapcmd_cdc.held_slot[7]`` and
``held_word[31]``, both 1.
State 11 waits for the request to fall, so the read was never taken.
Release 1.1's chain put the state at positions 270 and 274, behind two count bits that were 0 in that run.

Change
------

The handshake flops, ``req_q``, ``state[1:0]`` and ``reg_ack`` of ``u_cclk_side.u_reg_port``, stay plain flops
(``unscanned_patterns`` in ``flow/lp/settings.tcl``, read by ``flow/lp/scan_replace.tcl``).
In ``shift`` they take their functional inputs on every ``tclk`` edge.
``reg_req`` is low in ``shift``, so ``req_q`` goes to 0, a state of ``DONE`` or 11 returns to ``IDLE`` and ``reg_ack``
falls.
``WAIT_CMD`` is entered only from ``IDLE`` with a request, so a shift can't leave the port there.
Released flows keep ``flow/scan_replace.tcl`` unchanged.

Run
---

``make final-bpr_top_lp`` in the project's build folder, 8 threads, on commit 4df5b6d.
The column ran every stage again, since the stage scripts it shares changed; its routed DEF came out equal, so its GDS
stage was kept.
The top ran from the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - run r40's top
     - this run
   * - scan flops / plain flops
     - 4,342 / 22
     - 4,338 / 26
   * - starting utilization
     - 53.19%
     - 53.19%
   * - flow setup slack after the ECO stage, slow / fast
     - not recorded here
     - +1.029 / +0.780 ns
   * - flow hold slack after the ECO stage, slow / fast
     - not recorded here
     - +0.331 / +0.111 ns
   * - ``shift`` hold slack, fast
     - not recorded here
     - +0.111 ns

``signoff run signoff/bpr_top_lp.toml --only gatesim --out build/r41/so_gatesim`` on this layout::

    FAIL  gatesim      22 of 23 items passed, 246 s
            fail pending/final/test=test_modes: nothing fails under the pending row
            bpr_top_lp:gatesim:final/test=test_modes: remove the row

Every gate-level run passes, ``test_modes`` among them; the only failure is the stale pending row, which commit
8d8fb10 removes.

Not checked in this run: the whole sign-off and the project's own checks, which the clean ``make signoff`` of run r42
runs on the same scripts.
