r33_clean_signoff_release_1_2_1: make signoff of all five configurations on release 1.2.1's bench
===================================================================================================

Runs r31 and r32 left mutants alive that only the SRAM pins or no output at all could show (design review,
Surviving mutants of release 1.2's bench).
Commits 935ced9 to 33b80e5 add the bank checks in the SRAM's simulation model, the proofs of three survivors, the
saturated clear in the patched bench's ``drops_clear`` runs and the sweep's range from the bench's ``cclk`` period.
The design files do not change.

``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of 33b80e5 into an empty build folder
(``/var/cache/narwhal-bpr/clean14_build``), 02:51 to 04:53 UTC, exit 0::

    SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS bpr_top-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_s150: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top_s150: 32 passed; not applicable: rebuilt, record

The project's own checks pass on the ECO'd top and on the grade's top in the same run (``make eco-checks`` and
``make s150-checks``): clock report, flat timing and select timing in every mode at slow and fast, the scan flush
(8 chains, 2,307 bits), the four-state check, the controller simulation, the stricter antenna deck with no finding,
the grade's capture leaf (0.895 to 0.998 ns at fast, 2.004 to 2.240 ns at slow) and its workload at 6.666 ns
(4.000 cycles a record, 7 of 8 records free); each planted failure among them fails as it must.

Every recorded figure of the five reports equals run r31's but the mutant percentages and the bench's simulation
time, and ``runs/signoff.csv`` is unchanged.
``synth.v``, ``final.def``, ``final.gds`` and ``final.v`` of all five levels have the SHA-256 of run r31's build.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - r31
     - r33
     - survivors in r33
   * - ``bpr_top``
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 104 and 109, proved to change no output (``make survivor-proofs``)
   * - ``bpr_top-eco``, ``bpr_top_s150``
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - the same two
   * - ``bpr_acc_col``, ``bpr_acc_col_s150``
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - none

Each new bank check fails on a mutant of these runs (``mutants/runs/N.log``)::

    bpr_top 8:        BENCH FAIL bank watch: tap_even word 0 written 4f97081195f61fa6, the bits above the last tap must be 0
    bpr_top 21:       BENCH FAIL bank watch: acc_col0.acc_even access with A_WEN 1 and A_REN 1
    bpr_top 25:       BENCH FAIL bank watch: acc_col2.acc_even has A_MEN 1 at 11250 while the sclk domain is in reset (edge 2)
    bpr_acc_col 15:   BENCH FAIL bank watch: acc_col0.acc_odd read word 255 without its write three edges later
    bpr_acc_col 26:   BENCH FAIL bank watch: acc_col1.acc_even has A_MEN 1 at 48611250 while the sclk domain is in reset (edge 9)
    bpr_acc_col 97:   BENCH FAIL bank watch at the end: acc_col0.acc_even word 0 (slot 0) holds 0000000000000000, the model ffcdffe3fff8ffff

The write without its read fails on ``bpr_acc_col``'s mutant 10, among others (a line of its log)::

    bpr_acc_col 10:   BENCH FAIL bank watch: acc_col0.acc_odd wrote word 0 with no read three edges before

The mask check and the naming check fail on the planted faults of ``bpr_top``'s ``faults`` check, in this run and
before it in ``build/so_faults`` (commit 2594afb)::

    sram_bit_mask_low:  BENCH FAIL bank watch: tap_even access with A_BM fffffffffffffffe
    tap_bank_renamed:   BENCH FAIL bank watch: no bank is named in bpr_tb.dut.u_taps_first.u_macro
                        BENCH FAIL bank watch: 9 SRAM models, expected 10

Coverage stays 100% of lines and branches at every level (``bpr_top`` 997 and 325, ``bpr_top-eco`` 1020 and 337).

The bench's time
----------------

The sign-off's bench simulation of the grade's top took 43.8 s for its twelve runs, over the bench's budget of
40 s: the two ``drops_clear`` runs took 14.8 and 11.2 s, against 5.2 s each in run r31, since both held the
clear at a saturated count, about 2 ms of simulated drops, and the bank checks add about 1 to 2 s to each.
``bpr_top-eco`` took 31.8 s for its eleven runs.
In the mutant and gate-level benches, which sign-off builds with optimization, a ``drops_clear`` run took 3.3 to
4.4 s and 28 to 33 s.
Commit 5078d9f runs the saturated phase only in the run with the test's own seed; the grade's twelve runs then took
35.7 s (``build/so_s150b``, load about 2).
Run r34 signs off that commit's bench on this build.

The ``drops_clear`` sweep
-------------------------

``make drops-clear-sweep`` on a second checkout of 33b80e5, whose runs each held the saturated phase as well: 16 of
16 runs reach a time-out and an answer.
From commit 5078d9f the sweep's runs, which carry ``+seed``, leave the phase out.

.. list-table::
   :header-rows: 1

   * - period (ns)
     - stops (edges)
     - timed out, last after
     - answered, first after
   * - 7.5
     - 1 to 14
     - 8 to 10, 10 to 11 edges
     - 4 to 6, 6 to 10 edges
   * - 6.666
     - 1 to 15
     - 8 to 11, 8 to 11 edges
     - 4 to 7, 8 to 12 edges

A first build of the sweep and of the grade's workload check stopped with "the bench does not build": both
compiled the bench without the bank package and the SRAM model. Commit 33b80e5 builds them as sign-off does.

A draw that the bench was not written against
----------------------------------------------

``signoff run signoff/NAME.toml --only design,mutants --seed 2 -j 4`` on the second checkout (the bench of
2594afb, equal to 33b80e5's), each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - configuration
     - caught
     - survivors
   * - ``bpr_top`` (``build/seed2_top``)
     - 28 of 30, 18 of 20
     - ``u_cclk_side.u_slip_cdc.ack`` and ``u_cclk_side.u_tap_sat_cdc.u_toggle_sync.stage2`` without reset;
       ``u_acc_col2.acc_last_q`` stuck at 1; ``request_s != ack`` inverted as the control crossing's load condition
   * - ``bpr_acc_col`` (``build/seed2_col``)
     - 29 of 30, 20 of 20 (96.7% and 95.0% by the top's bench alone)
     - ``sum_valid`` without reset

None is answered in this release; the README lists each with what it changes.
