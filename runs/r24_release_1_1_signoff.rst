r24_release_1_1_signoff: make signoff of release 1.1 from a clean checkout
=========================================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit a46b40d into an empty build folder, on
8 cores for sign-off, in 44 min 29 s.
It rebuilt both levels of release 1.0 from the frozen scripts and RTL, made the ECO of release 1.1 (run r23), ran
the whole sign-off of ``bpr_acc_col``, ``bpr_top`` and ``bpr_top-eco``, and then ``make eco-checks`` on the ECO'd
top.
Everything passed and the make exited 0.

::

    SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS bpr_top-eco: 32 passed; not applicable: rebuilt, record

A first clean run, of commit 9d7215e, failed ``bpr_top-eco`` on one item of the grid check::

    fail pins: 181576 supply pins are on no net of their kind (global_connect ties cells that were added late):
    FILLER_0_0/VDD, FILLER_0_0/VSS, ...

The ECO's database is read from a spliced DEF, which keeps no connection rules, so ``global_connect`` in the final
stage tied nothing and the DEF listed the supply pins of the cells it had been given, fill left out.
The final stage now gives the grid stage's rules again before it connects (commit a46b40d); a ``--only grid`` run
on the result passed, and this run followed.
The other 31 checks of ``bpr_top-eco`` had passed in the first run.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bpr_top``, release 1.0
     - ``bpr_top-eco``, release 1.1
   * - setup, ``func`` slow
     - +0.877 ns (FIR sum)
     - +0.743 ns (``u_record.rec_valid`` to ``u_fifo.storage[0][25]``)
   * - setup, ``func`` fast
     - +0.776 ns (``adc_data[22]``)
     - +0.774 ns (``adc_data[22]``)
   * - setup, ``shift`` slow / fast
     - +2.066 / +2.597 ns
     - +2.061 / +2.596 ns
   * - hold, ``func`` fast
     - +0.111 ns (``reg_addr[5]``)
     - +0.112 ns (``reg_addr[5]``)
   * - hold, ``shift`` fast
     - +0.118 ns
     - +0.118 ns
   * - static IR drop
     - 0.086%
     - 0.086%
   * - cell area
     - 531,744 um2
     - 533,348 um2
   * - power, workload
     - 64.21 mW
     - 64.31 mW
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - frozen figures
     - 
     - 223 cells added, 81 removed, 0 resized, 0 moved, 422 nets routed again

The ECO's worst setup path at slow starts at ``u_record.rec_valid``, whose net the ECO routed again: it now also
feeds the new drop count cone, and its flop drives 185.9 fF with a 1.149 ns clock-to-output.
The path keeps 0.743 ns.
The column's sign-off gave setup +0.858 ns (slow) and hold +0.061 ns (fast), IR drop 0.082%.

Own checks on the ECO'd top
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - every domain, mode and corner passes; ``sclk`` 2.180 ns insertion and 0.244 ns skew at slow, ``cclk`` 2.098 ns and 0.077 ns in ``func``, 0.530 ns skew in ``shift`` at slow (0.519 ns in run r19); SRAM lead 0.016 ns at most
   * - flat timing with the four columns
     - setup +0.742 ns, hold +0.061 ns over every mode and corner
   * - scan flush
     - 8 chains, 2,307 bits
   * - four-state check, patched RTL and ECO'd netlist
     - pass
   * - controller simulation, slow and fast SDF
     - 7 of 7 phasings at each corner; narrowest ``sclk`` leaf 3.727 / 3.773 ns (slow), ``cclk`` leaf 4.987 / 5.013 ns (slow)
   * - select timing, and its planted faults
     - 8 of 8 sessions pass, narrowest 0.151 ns at fast against 0.024 ns; both faults fail
   * - stricter antenna deck
     - no finding on either GDS

The ``cclk`` skew in ``shift`` rose by 11 ps; its earliest sink is ``u_reg_port.addr_q[4]`` and its latest
``u_occ_cclk.pulse``.

The GDS of every level came out byte for byte equal to that of a build in the working tree of the same sources
(SHA-256 ``bda8986c`` column, ``de003327`` release 1.0 top, ``5c42e95d`` release 1.1 top).
