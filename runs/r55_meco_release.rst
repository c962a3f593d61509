r55_meco_release: release bars of bpr_top_sp_meco
=================================================

``signoff run signoff/bpr_top_sp_meco.toml --release -j 6 --out build/signoff_release/bpr_top_sp_meco`` on the main
build, with the work tree at a7aa25b, 04:44:59 to 05:04:42 UTC on December 25, 2026.
The layout it reads (``build/bpr_top_sp_meco/final.def``, ``final.gds``, ``final.v``) and its base
(``build/bpr_top_sp/final.def``, ``final.gds``, ``final.v``, ``synth.v``) are run r51's, compared byte for byte with
run r51's build folder before the run; no file that the layout's stages read changed after 4d2e494.
Its last lines::

    PASS  frozen       5 of 5 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 839 s
            note: survivor 11 (all): ... bpr_lms.sv:105: bit 4 of '(TAP_W + 2)'(taps[k]) - (TAP_W + 2)'(step)' stuck at 0 in 'moved > TAP_MAX', in the logic of u_lms.next_taps (Yosys's $gt, pin A, bit 4 of 13)
            note: survivor 12 (all): ... bpr_acc_feed.sv:166: u_acc_feed.mom_sums is never reset
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       18 of 18 items passed, 341 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bpr_top_sp_meco: 33 passed; not applicable: rebuilt

- mutants at the release bars: 28 of 30 (93.3%, bar 85%) and 20 of 20 (bar 70%); survivors 11 and 12 are the same
  two as at the sign-off bars (run r51), each proved to change no output by ``make meco-survivor-proofs``, each proof
  with a bad twin that fails;
- planted faults 18 of 18 caught;
- ``record``: 19 of 19 figures within 2% of ``runs/signoff.csv`` (run r51's rows);
- power 62.309 mW, setup +0.905 ns, hold +0.109 ns, as run r51; ``frozen`` 5 of 5 against release 1.4's routed DEF.

``make meco-survivor-proofs`` on the same build after the run::

    ok  lp_mom_sums_held: PASS (expected PASS), 19.5 s
    ok  lp_mom_sums_plain: PASS (expected PASS), 19.4 s
    ok  lp_mom_sums_bad: FAIL (expected FAIL), 0.8 s
    ok  meco_lms_bit4: PASS (expected PASS), 1.1 s
    ok  meco_lms_bit11: FAIL (expected FAIL), 0.7 s
    PROOFS PASS
