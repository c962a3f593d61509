r22_select_timing: the controllers at the fast corner and the select timing
===========================================================================

Run r22 checks the clock controllers of the release build (layout of commit
``b4dd331``, run r19) in two ways the release left out: the controller
simulation at the fast corner, and a timing check of each clock
multiplexer's select.
Both ran at commit ``b2958c4``.

Inputs
------

The build folder holds the release layouts of run r19
(``build/bpr_top/final.v`` MD5 ``fc7aec28``, ``build/bpr_acc_col/final.v``
MD5 ``8faec146``).
Its sign-off folder ``build/signoff/bpr_top`` is of an earlier layout: its
figures (setup +0.110 ns) are those of run r14, and its netlist has the delay
cell ``cclk_shift_delay73331`` on the ``tclk`` input of the ``cclk``
multiplexer.
Its parasitics miss 11,729 loaded nets of the release layout.

``signoff run signoff/bpr_top.toml --only parasitics,slack -j 4 --out
build/so_select`` gave the sign-off parasitics of the release layout in
1 min 41 s::

  PASS  parasitics   3 of 3 items passed, 100 s
  PASS  slack        72 of 72 items passed, 100 s
  figures: period_ns=7.5 setup_slack_ns=0.77603 hold_slack_ns=0.11063

Every target below ran with ``TOP_SIGNOFF=build/so_select``.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - wall time
     - result
   * - ``make occ-final``
     - 20.6 s, both SDF files written
     - 7 of 7 runs pass at slow and 7 of 7 at fast
   * - ``make controller-results``
     - under 1 s
     - the Clock controller results page with both corners
   * - ``make controller-results-bad``
     - 0.4 s
     - the cut log and the set without the fast corner both fail the page
   * - ``make select-timing``
     - 7.3 s
     - 8 of 8 sessions pass
   * - ``make select-timing-bad``
     - 11.7 s
     - the delay cell on ``A1`` of the ``cclk`` multiplexer fails the switch at both corners; the bypassed gate fails ``func``

Narrowest phases of the controller simulation, over all runs, in ns:

.. list-table::
   :header-rows: 1

   * - probe
     - slow high / low
     - fast high / low
   * - ``u_occ_sclk`` output
     - 3.752 / 3.748
     - 3.753 / 3.747
   * - ``sclk`` leaf
     - 3.727 / 3.773
     - 3.751 / 3.749
   * - ``u_occ_cclk`` output
     - 5.017 / 4.983
     - 5.010 / 4.990
   * - ``cclk`` leaf
     - 4.988 / 5.012
     - 5.002 / 4.998

The narrowest select margin is 0.151 ns at fast, the falling select of
``u_occ_sclk.u_mux.u_cell`` after ``tclk`` falls at its ``A1``, against 0.024 ns
required.
At slow the same margin is 0.448 ns.
The Select timing of the clock controllers page gives every margin.

On the earlier layout
---------------------

With the default inputs, that is the earlier sign-off folder:

- ``make occ-final`` stops at the fast SDF file::

    FAIL sdf fast: 11729 loaded nets have no parasitics in build/signoff/bpr_top/parasitics/fast_1p32V_m40C.spef, first at _22149_/X

- ``make select-timing`` fails at the ``cclk`` multiplexer on that
  layout's own netlist and parasitics, where the delay cell sits::

    u_occ_cclk.u_mux.u_cell    select fall (out of shift) after A1 falls       -0.178       0.059  FAIL  hold, launched at 20.539 ns
    FAIL select timing switch slow: 2 checks failed at u_occ_cclk.u_mux.u_cell
    u_occ_cclk.u_mux.u_cell    select fall (out of shift) after A1 falls       -0.111       0.026  FAIL  hold, launched at 20.216 ns
    FAIL select timing switch fast: 2 checks failed at u_occ_cclk.u_mux.u_cell

  That is the cut pulse of run r16, found by static timing.
