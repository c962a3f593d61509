r35_release_1_1_power_window: release 1.1's power in release 1.3's acquisition window
=====================================================================================

Release 1.3's goals hold in five turns of steady acquisition, 140.0 to 216.8 us of the locked bench's workload
run (specification, Release 1.3, Power scenario).
This run measures release 1.1 in that window on its released build, and gives the load rates that the gating
plan is priced against.

The build is run r33's, with release 1.1's routed top ``build/bpr_top_eco`` and column ``build/bpr_acc_col`` and
their sign-off folders ``build/signoff/bpr_top-eco`` and ``build/signoff/bpr_acc_col``.
Their files keep run r33's SHA-256, for example ``final.def`` 00c2965a2185d115... at the top and 27bbe7d359e06488...
in the column.

Power check in the window
-------------------------

``make power-window-release-1-1`` at commit 0eab4cd, 3 threads, exit 0.
Each measurement configuration includes the released one and adds only the power table with the window.
Sign-off accepts an include of a configuration that is not a limits file.
The released top's name comes from its own file, so the top's measurement keeps the name ``bpr_top-eco``.

The released top counts each column with the column's released run, which covers the whole workload run (4.178
mW), and a configuration can't point the top at another report.
The top's measurement therefore sets ``power.macro_mw.bpr_acc_col = 6.5227``, the column's figure in the window,
and the column runs first.
Sign-off then notes that the column's power is only what ``macro_mw`` states.
The figure is the same by construction, and the power breakdown's sum check fails when the two differ::

    signoff run signoff/window/bpr_acc_col.toml --only power -j 3 --out build/power_window/bpr_acc_col
    PASS  power        3 of 3 items passed, 55 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 140000 to 216800 ns of the run's 267166
    figures: power_mw=6.5227
    SIGNOFF PARTIAL bpr_acc_col (not signed off): 1 passed; not run: lock, design, ...

    signoff run signoff/window/bpr_top_eco.toml --only power -j 3 --out build/power_window/bpr_top-eco
    PASS  power        4 of 4 items passed, 173 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 140000 to 216800 ns of the run's 267166
            note: the power of bpr_acc_col is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=79.312
    SIGNOFF PARTIAL bpr_top-eco (not signed off): 1 passed; not run: lock, design, ...

The activity run is the gate-level workload run of the final netlist, 100% of the pins annotated at both levels.

.. list-table:: Release 1.1, ``func``, ``typ_1p20V_25C``, sign-off figures
   :header-rows: 1

   * - figure
     - top, window (r35)
     - column, window (r35)
     - top, whole run (r33)
     - column, whole run (r33)
   * - ``power_mw``
     - 79.312 mW
     - 6.523 mW
     - 64.307 mW
     - 4.178 mW
   * - ``sequential_power_mw``
     - 28.042 mW
     - 1.930 mW
     - 25.675 mW
     - 1.815 mW
   * - ``clock_power_mw``
     - 9.955 mW
     - 0.661 mW
     - 9.955 mW
     - 0.661 mW
   * - ``combinational_power_mw``
     - 11.674 mW
     - 0.346 mW
     - 9.367 mW
     - 0.165 mW
   * - ``macro_power_mw``
     - 29.640 mW (tap banks 3.549 mW, columns 4 x 6.523 mW)
     - 3.586 mW
     - 19.310 mW (tap banks 2.598 mW, columns 4 x 4.178 mW)
     - 1.537 mW
   * - ``workload_ns``
     - 76,800 ns
     - 76,800 ns
     - 267,166.1 ns
     - 267,166.1 ns
   * - ``workload_energy_nj``
     - 6,091.2 nJ
     - 500.9 nJ
     - 17,180.8 nJ
     - 1,116.2 nJ

The top alone takes 53.22 mW in the window and 47.60 mW over the whole run.

Phases of the workload run
--------------------------

A probe bound into the locked bench in a scratch build, outside the project, printed the phases of the run
``+test=workload`` (seed 11) in RTL simulation at 7.5 ns, with ``BENCH PASS`` and 3584 records matched:

.. list-table::
   :header-rows: 1

   * - event
     - time (us)
   * - ``CTRL.run`` set in the register port
     - 124.001
   * - first window opens (``window_ctrl.run`` at a turn start)
     - 138.866
   * - first record leaves (last beat on ``m_axis``)
     - 139.051
   * - ``CTRL.run`` cleared
     - 231.521
   * - last record leaves
     - 246.541
   * - end of the run
     - 267.166

The window from 140.0 to 216.8 us lies inside acquisition, 76.8 us or five turns.

Load rates
----------

``make power-load-rates`` at commit 0eab4cd, exit 0, printed the tables of the release 1.3 page, section Release 1.1
in the window, and the load rates.
Its output stands in ``build/power/window_release_1_1.txt``.
The lines that the page takes::

    bpr_top-eco: 79.312 mW, mode func, corner typ_1p20V_25C, run test=workload
      window 140.000 to 216.800 us of the run's 267.166 us, energy 6091.2 nJ, 2560 records at one a slot period (4.000 sclk cycles), 2.379 nJ/record
      each bpr_acc_col copy counts with 6.523 mW of its own run
      bpr_top-eco: idle bit (below 0.01 changes a cycle) cclk 4.37 uW, held 0.00 uW, sclk 5.88 uW
      bpr_acc_col (one copy): idle bit (below 0.01 changes a cycle) clk 6.38 uW
      clock gate cells (sg13g2_slgcp_1): 0 at the top, 0 in each column

    bpr_top-eco: expected saving by unit in the window, registers' clock pins less the gates' own power ...
      unit                     gated bits  gates  saving mW  left bits  left mW
      u_cclk_side                    1232    212      6.414        262    0.980
      bpr_acc_col x 4                1324    232      6.070          0    0.000
      u_tap_ctrl                      265     49      1.209          0    0.000
      u_moments                       227     40      0.885          0    0.000
      u_lms                           134     23      0.524          0    0.000
      u_record                        128     22      0.501          0    0.000
      u_fir                             0      0      0.000         60    0.236
      u_acc_feed                        0      0      0.000         60    0.236
      u_front                           0      0      0.000         50    0.268
      total                          3310    578     15.604        432    1.719
      against 79.312 mW: 19.7 % saved by the gated rows
    PASS power breakdown: bpr_top-eco rows add up within 0.5 %

No group of the plan changes in more cycles than its planned load rate.
The FIFO's entries change in at most 0.0313 of the cycles, their load rate of 1/32.
The once-a-slot groups change in at most 0.25 of the cycles.
The idle crossings' ``sclk`` registers and ``host_rdata`` do not change in the window.
Valid bits that are high in one cycle of four change in 0.5 of the cycles.

The clock of a register comes from its clock pin's rate, and from a walk back through clock cells where the pin
runs slower than every clock, as a gated pin does.
On this build a scratch comparison outside the project found the walk and the pin rate to agree on all 4,364 top and
350 column registers; the four ``tclk`` flops of the controllers, held in ``func``, stand as ``held``.

``make power-breakdown-bad``: all four cases fail as expected, the new one with
``FAIL power breakdown: tests/cases/power_breakdown_bad/load_above_plan/plan.tsv:3: u_fir.acc changes in 0.5000
of the cycles, above its planned load rate 0.2500``.
``python3 scripts/power_breakdown.py build --tops bpr_top-eco`` gives run r33's whole-run tables with the new empty
clock gate rows and nothing else changed, against the earlier script with the ECO's cell names added.

Not done and weak
-----------------

- The estimate leaves out the clock tree behind the gates. The registers alone give 15.60 mW, short of the 15.9 mW
  that the goal asks; the plan's estimate of the tree's share is about 2 mW.
- The estimate counts six clock pins a gate, 578 gates in all, 1.68 mW of closed gates. A gate that drives a buffer
  serves more pins and adds the buffer.
- ``lp/gating_plan.tsv`` states the plan's groups, enables and load rates from the RTL. It has to follow the register
  table of the Load enables page, which this run did not have.
- The top's window configuration holds the column's figure as a number; a new column run needs that number again.
