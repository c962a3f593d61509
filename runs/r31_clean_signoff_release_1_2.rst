r31_clean_signoff_release_1_2: make signoff of all five configurations from a clean checkout of 1a51800
=========================================================================================================

Two faults in the checks kept the grade S150 open after run r29 (design review rows R20 and R21).
Commits 2c115d4 and cba862e mend them; 1a51800 adds the ``[frozen]`` comment of ``bpr_top_s150`` and makes the
grade top's floorplan wait for the column's timing views.

The drops_clear sweep (R20)
---------------------------

The ECO patch's bench hunk now takes the range of the ``sclk``-stop sweep from the clear's cycle (specification,
Clock-domain crossings, Drop count clear) and prints the last stop that timed out and the first that was answered.
The diff of ``eco/drops_clear.patch`` between a79fab3 and 2c115d4 (``git diff``, the patch's own lines prefixed
once more) changes only the bench's sweep and three hunk headers::

    @@ -474,7 +474,7 @@ diff -ruN a/tb/bpr_tb.sv b/tb/bpr_tb.sv
            reg_req = 1'b0;
            scan_en = 1'b1;
            for (int i = 0; i < 12; i++) begin
    -@@ -1378,6 +1381,448 @@
    +@@ -1378,6 +1381,465 @@
          expect_equal("capture count: of them with flag 1", flagged, 0);
        endtask
      
    @@ -486,6 +486,9 @@ diff -ruN a/tb/bpr_tb.sv b/tb/bpr_tb.sv
     +  int clear_fastest = 1000;
     +  int stopped_timed_out;
     +  int stopped_answered;
    ++  int stop_edges_most;
    ++  int last_timed_out_edges;
    ++  int first_answered_edges;
     +  int clear_slowest = 0;
     +
     +  // started and acknowledged bound the clear's sclk cycle
    @@ -753,7 +756,16 @@ diff -ruN a/tb/bpr_tb.sv b/tb/bpr_tb.sv
     +    note("drops_clear: sclk stopped around the clear's cycle");
     +    stopped_timed_out = 0;
     +    stopped_answered = 0;
    -+    for (int edges = 1; edges <= 8; edges++) begin
    ++    // The range follows the clear's cycle (specification, Clock-domain crossings, Drop count clear), so that it suits
    ++    // any sclk period and phase. The clear is made 2 cclk cycles and 3 sclk edges after the request. Its answer leaves
    ++    // sclk with the next snapshot, at most one round trip of 3 cclk cycles and 3 sclk edges later. A stop after 1 edge
    ++    // comes before the request crosses; a stop after those 5 cclk cycles and 6 sclk edges, and 1 edge for the phase,
    ++    // comes after the answer has left.
    ++    stop_edges_most = int'($ceil(5 * 10.0 / sclk_period)) + 7;
    ++    last_timed_out_edges = 0;
    ++    first_answered_edges = 0;
    ++    note($sformatf("drops_clear: the sweep stops sclk after 1 to %0d edges", stop_edges_most));
    ++    for (int edges = 1; edges <= stop_edges_most; edges++) begin
     +      start_drops();
     +      stop_and_drain();
     +      read_drops(count_before);
    @@ -770,11 +782,14 @@ diff -ruN a/tb/bpr_tb.sv b/tb/bpr_tb.sv
     +      join
     +      if (latency < 64) begin
     +        stopped_answered++;
    ++        if (first_answered_edges == 0)
    ++          first_answered_edges = edges;
     +        check_cmd_error($sformatf("STATUS.cmd_error after a clear answered before sclk stopped after %0d edges", edges), 1'b0);
     +        read_drops(value);
     +        expect_equal($sformatf("DROPS after a clear answered before sclk stopped after %0d edges", edges), value, 0);
     +      end else begin
     +        stopped_timed_out++;
    ++        last_timed_out_edges = edges;
     +        expect_true($sformatf("clear with sclk stopped after %0d edges: time-out after 64 to 70 cycles (%0d)", edges, latency),
     +                    latency <= 70);
     +        check_cmd_error($sformatf("STATUS.cmd_error after a clear with sclk stopped after %0d edges", edges), 1'b1);
    @@ -790,6 +805,8 @@ diff -ruN a/tb/bpr_tb.sv b/tb/bpr_tb.sv
     +    end
     +    note($sformatf("drops_clear: sclk stopped around the clear's cycle: %0d timed out, %0d answered", stopped_timed_out,
     +                   stopped_answered));
    ++    note($sformatf("drops_clear: the last stop that timed out came after %0d edges, the first that was answered after %0d",
    ++                   last_timed_out_edges, first_answered_edges));
     +    expect_true($sformatf("drops_clear: sclk stops reach both outcomes (%0d timed out, %0d answered)",
     +                          stopped_timed_out, stopped_answered), stopped_timed_out > 0 && stopped_answered > 0);
     +
    @@ -923,7 +940,7 @@ diff -ruN a/tb/bpr_tb.sv b/tb/bpr_tb.sv
        initial begin
          string period_text;
          if (!$value$plusargs("test=%s", test_name))
    -@@ -1395,6 +1840,7 @@
    +@@ -1395,6 +1857,7 @@
              "status": seed = 17;
              "fifo": seed = 18;
              "resets": seed = 19;
    @@ -931,7 +948,7 @@ diff -ruN a/tb/bpr_tb.sv b/tb/bpr_tb.sv
              default: seed = 20;
            endcase
          end
    -@@ -1438,6 +1884,7 @@
    +@@ -1438,6 +1901,7 @@
            "fifo": run_fifo();
            "resets": run_resets();
            "test_modes": run_test_modes();

The patch's text up to the bench hunk (every RTL hunk and the model's)
and its unit-bench hunk have the same SHA-256 before and after, and the 26 patched RTL files equal those patched
by the old patch, byte for byte.
A first version of the range, the edges from an undisturbed clear's request to its acknowledge and 2 more, was
tried on the work tree and dropped: at 7.5 ns seed 3 measured 10 edges and then timed out after 11, since the
answer waits for a snapshot round trip that depends on the phase.

``make drops-clear-sweep`` on the work tree of 1a51800 (the patched bench built as sign-off builds it, on each
period's own source copy; 15 minutes, most of it building):

.. list-table::
   :header-rows: 1

   * - period (ns)
     - seed
     - stops (edges)
     - timed out
     - answered
     - verdict
   * - 7.5
     - 1
     - 1 to 14
     - 10 (last after 11)
     - 4 (first after 10)
     - PASS
   * - 7.5
     - 2
     - 1 to 14
     - 10 (last after 11)
     - 4 (first after 10)
     - PASS
   * - 7.5
     - 3
     - 1 to 14
     - 9 (last after 11)
     - 5 (first after 6)
     - PASS
   * - 7.5
     - 4
     - 1 to 14
     - 9 (last after 11)
     - 5 (first after 6)
     - PASS
   * - 7.5
     - 5
     - 1 to 14
     - 8 (last after 10)
     - 6 (first after 6)
     - PASS
   * - 7.5
     - 6
     - 1 to 14
     - 8 (last after 10)
     - 6 (first after 6)
     - PASS
   * - 7.5
     - 7
     - 1 to 14
     - 9 (last after 11)
     - 5 (first after 6)
     - PASS
   * - 7.5
     - 8
     - 1 to 14
     - 9 (last after 10)
     - 5 (first after 8)
     - PASS
   * - 6.666
     - 1
     - 1 to 15
     - 11 (last after 11)
     - 4 (first after 12)
     - PASS
   * - 6.666
     - 2
     - 1 to 15
     - 11 (last after 11)
     - 4 (first after 12)
     - PASS
   * - 6.666
     - 3
     - 1 to 15
     - 8 (last after 8)
     - 7 (first after 9)
     - PASS
   * - 6.666
     - 4
     - 1 to 15
     - 9 (last after 10)
     - 6 (first after 8)
     - PASS
   * - 6.666
     - 5
     - 1 to 15
     - 11 (last after 11)
     - 4 (first after 12)
     - PASS
   * - 6.666
     - 6
     - 1 to 15
     - 8 (last after 8)
     - 7 (first after 9)
     - PASS
   * - 6.666
     - 7
     - 1 to 15
     - 8 (last after 8)
     - 7 (first after 9)
     - PASS
   * - 6.666
     - 8
     - 1 to 15
     - 9 (last after 9)
     - 6 (first after 10)
     - PASS

``make drops-clear-sweep-bad`` fails on its two edited logs (every stop timed out; a run cut off).

The ECO's synthesis reads only the patched RTL. The clean build's ``build/bpr_top_eco/synth.v``, ``final.def`` and
``final.v`` have the SHA-256 of the same files built earlier in this work with the old patch::

    5d84cdd7c4d814254a36775dab3b95fccf3529dcb266071e91cfbd3aebaa6415  synth.v
    00c2965a2185d1158ce348fc48f9023a77cadb09caae233b8b40b129fd0d592d  final.def
    5ab58b2dbca9c41cf1c39fb9cbbaf22cce8e1d15d5a5ef1694e954ef634913e5  final.v

The grade's clock report (R21)
------------------------------

The grade's report linked both levels as netlists (2,206 cells under each column instance, no Liberty view of
the column read). The walk took each net's pins as loads, where a column's ``clk`` is a hierarchical pin, and
followed the timer's edges from that pin. At release 1.1's columns those edges were the column root buffer's
``A`` to ``Y``; at the grade's they were the wire edge from the top's leaf buffer output to the column root's
``A``, an input, which the walk drops. So the grade's walk stopped at each column's ``clk``.
The walk now takes a driver's loads from its wire edges, which reach leaf pins across module boundaries.
The new count, a backward trace from every register and macro clock pin to the ports, fails release 1.1's walk
on the grade's top (func, slow)::

    domain mode     corner clocks      sinks    max_ns    min_ns  skew_ns   lead_ns  verdict
      the walk reaches 3858 sinks of the 5266 register and macro clock pins that sclk reaches
    FAIL clock sclk func slow: the walk misses 1408 of 5266 register and macro clock pins reached from sclk, first u_acc_col0/acc_first_q$_DFF_PN0_/CLK

The tri-state case (``make clock-report-bad``) fails on the count, and ``make s150-clock-sinks-bad`` on the link
check, with the columns as abstracts (``4 instances link as a block's timing abstract, first u_acc_col0
(bpr_acc_col_s150)``) and without their netlist (``4 instances link as empty boxes, first u_acc_col0``).
Release 1.1's report is unchanged: 5,266 and 504 sinks, the same figures.

The run
-------

``make signoff SIGNOFF_OPTIONS=--record`` ran in a fresh clone of 1a51800 with an empty build folder, on 4 threads
for each layout stage and 8 for each sign-off run, one sign-off run at a time, and ended with exit 0 after
125 minutes::

    SIGNOFF PASS bpr_acc_col: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS bpr_top-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS bpr_acc_col_s150: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    SIGNOFF PASS bpr_top_s150: 32 passed; not applicable: rebuilt, record

``runs/signoff.csv`` came out unchanged: every recorded figure equals run r29's.
The grade's layout is run r29's: in the hand-off of run r32 the column's GDS and both levels' netlists and LEF
views have the SHA-256 of run r30's, so the layout pictures of run r29 stand.
Sign-off figures: ``bpr_top_s150`` setup +0.105 ns (fast, ADC capture), +0.375 ns at slow, hold +0.108 ns, IR
0.122%, 72.3 mW, lines and branches 100%, mutants 28 of 30 and 18 of 20; ``bpr_acc_col_s150`` setup +0.587 ns,
hold +0.164 ns, IR 0.094%, 4.6 mW, lines and branches 100%, mutants 28 of 30 and 19 of 20. Release 1.1's figures
equal run r24's.

Mutants left alive: at the three tops bit 62 of ``u_lms.update_taps`` stuck at 1, ``u_acc_feed.mom_sums`` without
reset (its proof ran out of its 17 s again, the 'tool:' item of review row V4), and (control) the group-3
condition before ``u_moments.final_peak_idx`` and ``window_ctrl[27]`` inverted; at both columns ``rd_en_q`` stuck
at 1 in ``read_odd``, ``rd_en_q`` without reset and (control) ``rd_par_q`` inverted.

Own checks, every one passing:

- ``make eco-checks`` on release 1.1's top, as in run r24;
- the grade's clock report over every sink in every mode: ``sclk`` 5,266 sinks, 2.240 ns insertion and 0.530 ns
  skew at slow, 0.998 and 0.263 ns at fast; ``cclk`` 504 sinks, 2.063 and 0.365 ns at slow (0.141 ns in ``shift``),
  0.977 and 0.226 ns at fast; SRAM lead -0.017 ns at slow, -0.021 ns at fast (none taken); the ADC capture leaf
  0.895 to 0.998 ns at fast and 2.004 to 2.240 ns at slow, over its floors; ``s150-clock-sinks-bad``;
- flat timing with the four grade columns: setup +0.106 ns, hold +0.108 ns;
- scan flush of all eight chains (2,307 bits), the four-state check on RTL and netlist, the controllers at
  6.666 ns, 7 of 7 phasings at slow and fast, select timing and its planted faults, the stricter antenna deck on
  both grade GDS, the workload at 6.666 ns (4.000 cycles, 7 records of headroom) and its bad logs, and the
  floorplan and scan check (53.15%).

Excerpts
--------

The sign-off log of ``bpr_top_s150`` in this run, check lines only::

    signoff 1.6d: bpr_top_s150 (block, ihp-sg13g2)
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  frozen       4 of 4 items passed, 122 s
    PASS  crossings    13 of 13 items passed, 136 s
    PASS  bench        17 of 17 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 236 s
    PASS  electrical   28 of 28 items passed, 258 s
    PASS  slack        72 of 72 items passed, 264 s
    PASS  corners      15 of 15 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  routing      6 of 6 items passed, 304 s
    PASS  macros       11 of 11 items passed, 306 s
    PASS  constrained  26 of 26 items passed, 321 s
    PASS  clocks       21 of 21 items passed, 321 s
    PASS  exceptions   3 of 3 items passed, 321 s
    PASS  sdc          31 of 31 items passed, 321 s
    PASS  rtl          7 of 7 items passed, 404 s
    PASS  power        4 of 4 items passed, 409 s
    PASS  gatesim      24 of 24 items passed, 471 s
    PASS  ir           2 of 2 items passed, 478 s
    PASS  lvs          11 of 11 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  drc          3 of 3 items passed, 1477 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 103 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpr_top_s150: 32 passed; not applicable: rebuilt, record

The grade's clock report, ``func`` at slow (``build/s150_checks/measure/clock/func_slow.rpt``)::

    domain mode     corner clocks      sinks    max_ns    min_ns  skew_ns   lead_ns  verdict
      the walk reaches 5266 sinks of the 5266 register and macro clock pins that sclk reaches
    sclk   func     slow  sclk         5266     2.240     1.710    0.530    -0.017  PASS
      latest u_front.capture_data[21]$_DFF_NP0_/CLK, earliest u_record.rec_data[61]$_DFFE_PP0P_/CLK
      5266 sinks on sclk
    PASS clock sclk func slow
      the walk reaches 504 sinks of the 504 register and macro clock pins that cclk reaches
    cclk   func     slow  cclk          504     2.063     1.698    0.365         -  PASS
      latest u_cclk_side.u_tapcmd_cdc.held_write$_DFFE_PP0P_/CLK, earliest u_occ_cclk.sel_last$_DFF_PN0_/CLK
      504 sinks on cclk
    PASS clock cclk func slow
    PASS clock capture leaf func slow: 33 sinks on sclk, insertion 2.004 ns earliest (early derate) to 2.240 ns latest (late derate), floor 1.092 ns, ceiling 3.0 ns
      earliest u_front.capture_data[30]$_DFF_NP0_/CLK, latest u_front.capture_data[21]$_DFF_NP0_/CLK
