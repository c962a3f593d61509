import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
# release 1.3's patched copy (make lp-src), release 1.4.1's (make meco-src) and release 1.5.1's (make fix-src)
LP_RTL = ROOT / "build" / "lp" / "src" / "rtl"
MECO_RTL = ROOT / "build" / "meco" / "src" / "rtl"
FIX_RTL = ROOT / "build" / "fix" / "src" / "rtl"
HERE = pathlib.Path(__file__).resolve().parent


def edit(text, pairs):
    for old, new in pairs:
        if old not in text:
            sys.exit(f"PROOF ERROR: the RTL no longer holds {old!r}")
        text = text.replace(old, new, 1)
    return text


def with_probe(src, name, width, expr, pairs=(), rtl=RTL):
    # the probe is the state the two copies must share
    text = (rtl / src).read_text()
    text = edit(text, [("module " + src[:-3], "module " + name)] + list(pairs))
    head = text.index("\n);")
    text = text[:head] + f",\n  output logic [{width - 1}:0] probe" + text[head:]
    return text.replace("\nendmodule", f"\n  assign probe = {expr};\nendmodule")


FEED_PROBE = ("{col_rd_en, col_rd_addr, col_rd_par, col_y_valid, col_y_bins, col_acc_first, col_acc_last,"
              " slot_tag, start_delay, mom_start, mom_tag, mom_valid, mom_group, mom_valid ? mom_sums : 64'd0}")
MOM_STATE = """{run_val, run_idx, peak_val_hold, peak_idx_hold,
    delay_valid[1], delay_group[1], delay_valid[1] ? delay_sums[1] : 64'd0,
    delay_valid[2], delay_group[2], delay_valid[2] ? delay_sums[2] : 64'd0,
    delay_valid[3], delay_group[3], delay_valid[3] ? delay_sums[3] : 64'd0,
    delay_valid[4], delay_group[4], delay_valid[4] ? delay_sums[4] : 64'd0,
    part_valid, part_group, part_valid ? {p0, p1, p2} : 57'd0,
    scaled_valid, scaled_group,
    scaled_valid ? {p0_by_group, p0_by_group_sq, p1_by_group, scaled_p0, scaled_p1, scaled_p2} : 120'd0,
    term_valid, term_group, term_valid ? {q_term, m1_term, m2_term} : 70'd0,
    charge_sum, m1_sum, m2_sum, half_any, half_first, half_last, width_done,FINAL
    start_delay, tag_first, tag_second,
    out_start, out_tag, out_valid, out_charge, out_m1, out_m2, out_peak, out_peak_val, out_width}"""
MOM_RESET = "      mom_sums <= '0;\n"
PEAK_LOAD = "      if (delay_valid[4] & (delay_group[4] == 2'd3)) begin\n        final_peak_val"


def sources(out):
    files = {
        # mutant 34 as an always_ff with the reset branch missing, and as a flop without reset
        "feed_a.sv": with_probe("bpr_acc_feed.sv", "feed_a", 256, FEED_PROBE),
        "feed_held.sv": with_probe("bpr_acc_feed.sv", "feed_held", 256, FEED_PROBE, [(MOM_RESET, "")]),
        "feed_plain.sv": with_probe("bpr_acc_feed.sv", "feed_plain", 256, FEED_PROBE, [
            (MOM_RESET, ""), ("      mom_sums <= selected_sums;\n", ""),
            ("\nendmodule", "\n  always_ff @(posedge clk) mom_sums <= selected_sums;\nendmodule")]),
        # bad twin: mom_valid loses its reset too
        "feed_bad.sv": with_probe("bpr_acc_feed.sv", "feed_bad", 256, FEED_PROBE, [
            (MOM_RESET, ""), ("      mom_valid <= 1'b0;\n      mom_group", "      mom_group")]),
        "mom_p.sv": with_probe("bpr_moments.sv", "mom_p", 1024,
                               MOM_STATE.replace("FINAL", " final_peak_val, final_peak_idx,")),
        # mutant 104: the final peak is no shared state
        "mom_q.sv": with_probe("bpr_moments.sv", "mom_q", 1024, MOM_STATE.replace("FINAL", "")),
        "mom_q104.sv": with_probe("bpr_moments.sv", "mom_q104", 1024, MOM_STATE.replace("FINAL", ""), [
            (PEAK_LOAD, PEAK_LOAD.replace("if (delay_valid[4] & (delay_group[4] == 2'd3))",
                                          "if (!(delay_valid[4] & (delay_group[4] == 2'd3)))"))]),
    }
    # mutant 109: the register's output inverted, and its hold path reads that output
    window = (RTL / "bpr_window_seq.sv").read_text().replace("window_ctrl.", "wc.")
    files["window_seq_m.sv"] = edit(window, [
        ("module bpr_window_seq", "module window_seq_m"),
        ("output ctrl_t       window_ctrl\n);",
         "output ctrl_t       window_ctrl\n);\n  ctrl_t wc;\n"
         "  always_comb begin window_ctrl = wc; window_ctrl.lms_en = ~wc.lms_en; end\n"),
        ("    end else if (turn_start) begin\n      turn <=",
         "    end else if (!turn_start) begin\n      wc.lms_en <= window_ctrl.lms_en;\n"
         "    end else begin\n      turn <=")])
    files["front_m.sv"] = edit((RTL / "bpr_front.sv").read_text(), [
        ("module bpr_front", "module front_m"), ("bpr_window_seq u_window", "window_seq_m u_window")])
    # sby's reader takes no implication properties: the counter without its two assertions
    counter = (RTL / "bpr_slot_counter.sv").read_text()
    files["slot_counter.sv"] = counter[:counter.index("  resync_reads_slot_zero")] + "endmodule\n"
    for name, text in files.items():
        (out / name).write_text(text)


PKG = str(RTL / "bpr_pkg.sv")
FEED = ["feed_a.sv", "mom_p.sv", str(HERE / "feed_moments_miter.sv")]
PEAK = ["feed_a.sv", "mom_q.sv", "mom_q104.sv", str(HERE / "peak_load_miter.sv")]
FRONT = ["slot_counter.sv", str(RTL / "bpr_window_seq.sv"), str(RTL / "bpr_front.sv"),
         "window_seq_m.sv", "front_m.sv", str(HERE / "front_miter.sv")]
SPACING = ["slot_counter.sv", str(HERE / "group3_spacing.sv")]

# name, top, defines, files, mode, depth, multiclock, expected
JOBS = [
    ("mom_sums_held", "feed_moments_miter", "-DFEED_B=feed_held", FEED + ["feed_held.sv"], "prove", 2, False, "PASS"),
    ("mom_sums_plain", "feed_moments_miter", "-DFEED_B=feed_plain", FEED + ["feed_plain.sv"], "prove", 2, False, "PASS"),
    ("mom_sums_bad", "feed_moments_miter", "-DFEED_B=feed_bad", FEED + ["feed_bad.sv"], "prove", 2, False, "FAIL"),
    ("group3_spacing", "group3_spacing", "", SPACING, "prove", 6, False, "PASS"),
    ("group3_spacing_bad", "group3_spacing", "-DBAD", SPACING, "prove", 6, False, "FAIL"),
    ("peak_load_spaced", "peak_load_miter", "-DMOM_A=mom_q -DMOM_B=mom_q104 -DSPACING", PEAK, "prove", 8, False, "PASS"),
    ("peak_load_free", "peak_load_miter", "-DMOM_A=mom_q -DMOM_B=mom_q104", PEAK, "bmc", 16, False, "FAIL"),
    ("lms_en_phase3", "front_miter", "", FRONT, "prove", 8, True, "PASS"),
    ("lms_en_any_phase", "front_miter", "-DANY_PHASE", FRONT, "bmc", 30, True, "FAIL"),
]


# Release 1.3: mutant 12 of its top's draw, mom_sums without reset, on the gated feed and moment unit. Every gated
# register of the two keeps its own enable, which its gate's enable covers, so the proofs pass the clock through.
def lp_sources(out, rtl=LP_RTL, feed_probe=FEED_PROBE, mom_state=MOM_STATE, mom_pairs=(), mom_width=1024):
    # the feed's probe is 512 bits wide: release 1.3 gives each column its own 48-bit bins word (349 bits in all)
    if not (rtl / "bpr_acc_feed.sv").exists():
        sys.exit(f"PROOF ERROR: {rtl} holds no bpr_acc_feed.sv; make lp-src or make meco-src writes it")
    files = {
        "feed_lp_a.sv": with_probe("bpr_acc_feed.sv", "feed_lp_a", 512, feed_probe, rtl=rtl),
        "feed_lp_held.sv": with_probe("bpr_acc_feed.sv", "feed_lp_held", 512, feed_probe, [(MOM_RESET, "")], rtl=rtl),
        "feed_lp_plain.sv": with_probe("bpr_acc_feed.sv", "feed_lp_plain", 512, feed_probe, [
            (MOM_RESET, ""), ("      mom_sums <= selected_sums;\n", ""),
            ("\nendmodule", "\n  always_ff @(posedge clk) mom_sums <= selected_sums;\nendmodule")], rtl=rtl),
        # bad twin: mom_valid loses its reset too
        "feed_lp_bad.sv": with_probe("bpr_acc_feed.sv", "feed_lp_bad", 512, feed_probe, [
            (MOM_RESET, ""), ("      mom_valid <= 1'b0;\n      mom_group", "      mom_group")], rtl=rtl),
        "mom_lp_p.sv": with_probe("bpr_moments.sv", "mom_lp_p", mom_width,
                                  mom_state.replace("FINAL", " final_peak_val, final_peak_idx,"), mom_pairs,
                                  rtl=rtl),
    }
    for name, text in files.items():
        (out / name).write_text(text)


LP_FEED = ["feed_lp_a.sv", "mom_lp_p.sv", str(HERE / "clock_gate_pass.sv"), str(HERE / "feed_moments_miter_lp.sv")]
LP_JOBS = [
    ("lp_mom_sums_held", "feed_moments_miter_lp", "-DFEED_B=feed_lp_held", LP_FEED + ["feed_lp_held.sv"], "prove", 2,
     False, "PASS"),
    ("lp_mom_sums_plain", "feed_moments_miter_lp", "-DFEED_B=feed_lp_plain", LP_FEED + ["feed_lp_plain.sv"], "prove", 2,
     False, "PASS"),
    ("lp_mom_sums_bad", "feed_moments_miter_lp", "-DFEED_B=feed_lp_bad", LP_FEED + ["feed_lp_bad.sv"], "prove", 2,
     False, "FAIL"),
]


# Release 1.4.1: mutant 11 of its top's draw, bit 4 of moved stuck at 0 at the comparison with TAP_MAX, on the LMS
# unit, and mutant 12 on the patched copy as on release 1.3's. Clearing bit 4 can take a value at most 16 lower, and
# a value above TAP_MAX (2047) keeps a bit of weight 2048 or more, so the comparison never changes; bit 11 stuck at 0
# turns 2048 into 0 and is the bad twin.
LMS_COMPARE = "      end else if (moved > TAP_MAX) begin\n"
LMS_PROBE = "{taps[0], taps[1], taps[2], taps[3], taps[4], running[0], running[1], running[2], running[3], running[4]}"


def lms_compare_bit(bit):
    return ("      end else if (compared > TAP_MAX) begin\n",
            [("    logic signed [TAP_W+1:0] moved;\n",
              "    logic signed [TAP_W+1:0] moved;\n    logic signed [TAP_W+1:0] compared;\n"),
             ("      if (k == CENTER) begin\n",
              f"      compared = moved;\n      compared[{bit}] = 1'b0;\n      if (k == CENTER) begin\n")])


def lms_sources(out, rtl):
    files = {"lms_a.sv": with_probe("bpr_lms.sv", "lms_a", 1024, LMS_PROBE, rtl=rtl)}
    for name, bit in (("lms_bit4", 4), ("lms_bit11", 11)):
        compare, pairs = lms_compare_bit(bit)
        files[f"{name}.sv"] = with_probe("bpr_lms.sv", name, 1024, LMS_PROBE, pairs + [(LMS_COMPARE, compare)],
                                         rtl=rtl)
    for name, text in files.items():
        (out / name).write_text(text)


def meco_sources(out):
    lp_sources(out, MECO_RTL)
    lms_sources(out, MECO_RTL)


LMS = ["lms_a.sv", str(HERE / "clock_gate_pass.sv"), str(HERE / "lms_miter.sv")]
MECO_JOBS = LP_JOBS + [
    ("meco_lms_bit4", "lms_miter", "-DLMS_B=lms_bit4", LMS + ["lms_bit4.sv"], "prove", 2, False, "PASS"),
    ("meco_lms_bit11", "lms_miter", "-DLMS_B=lms_bit11", LMS + ["lms_bit11.sv"], "prove", 8, False, "FAIL"),
]


# Release 1.5.1: the same two survivors of its top's draw, 12 (bit 4 of moved) and 13 (mom_sums without reset), on its
# patched copy (release 1.5's patch, then release 1.5.1's). Its LMS unit is release 1.4.1's. A tag ring (bpr_tag_ring)
# holds the feed's slot tags (u_slot_tags, 4 entries) and the moment unit's tags (u_tags, 8 entries) in place of
# slot_tag, tag_first and tag_second. The probes name each ring's entries and pointers through the instance: read_slang
# flattens the ring into its parent and binds the names to the ring's own flops. Each ring entry keeps its own load
# enable, so the proofs pass the clock through its gate as in release 1.3's. Both rings' pointers take every value of
# their width (2 and 3 bits), so no pointer reads past the entries and the induction needs no range assertion.
FIX_SLOT_TAGS = ", ".join([f"u_slot_tags.entry[{k}]" for k in range(4)] + ["u_slot_tags.write_ptr", "u_slot_tags.read_ptr"])
FIX_TAGS = ", ".join([f"u_tags.entry[{k}]" for k in range(8)] + ["u_tags.write_ptr", "u_tags.read_ptr"])
FIX_FEED_PROBE = edit(FEED_PROBE, [(" slot_tag,", f" {FIX_SLOT_TAGS},")])
FIX_MOM_STATE = edit(MOM_STATE, [(" tag_first, tag_second,", f" {FIX_TAGS},")])
FIX_MOM_PAIRS = []
# The moment unit's state is 807 bits without its ring and 1,085 with it: wider than the miter's 1,024-bit probe, which
# would drop its first bits, so release 1.5.1's probe and miter are 2,048 bits wide (FIX_MOM_WIDTH, MOM_PROBE_W).
FIX_MOM_WIDTH = 2048


def fix_sources(out):
    if not (FIX_RTL / "bpr_tag_ring.sv").exists():
        sys.exit(f"PROOF ERROR: {FIX_RTL} holds no bpr_tag_ring.sv; make fix-src writes it")
    lp_sources(out, FIX_RTL, FIX_FEED_PROBE, FIX_MOM_STATE, FIX_MOM_PAIRS, FIX_MOM_WIDTH)
    lms_sources(out, FIX_RTL)


FIX_FEED = LP_FEED + [str(FIX_RTL / "bpr_tag_ring.sv")]
FIX_JOBS = [
    ("fix_mom_sums_held", "feed_moments_miter_lp", f"-DFEED_B=feed_lp_held -DMOM_PROBE_W={FIX_MOM_WIDTH}", FIX_FEED + ["feed_lp_held.sv"], "prove",
     2, False, "PASS"),
    ("fix_mom_sums_plain", "feed_moments_miter_lp", f"-DFEED_B=feed_lp_plain -DMOM_PROBE_W={FIX_MOM_WIDTH}", FIX_FEED + ["feed_lp_plain.sv"], "prove",
     2, False, "PASS"),
    ("fix_mom_sums_bad", "feed_moments_miter_lp", f"-DFEED_B=feed_lp_bad -DMOM_PROBE_W={FIX_MOM_WIDTH}", FIX_FEED + ["feed_lp_bad.sv"], "prove", 2,
     False, "FAIL"),
    ("fix_lms_bit4", "lms_miter", "-DLMS_B=lms_bit4", LMS + ["lms_bit4.sv"], "prove", 2, False, "PASS"),
    ("fix_lms_bit11", "lms_miter", "-DLMS_B=lms_bit11", LMS + ["lms_bit11.sv"], "prove", 8, False, "FAIL"),
]


def run(out, job, pkg=PKG):
    name, top, defines, files, mode, depth, multiclock, expected = job
    names = [pathlib.Path(f).name for f in files]
    sby = out / f"{name}.sby"
    sby.write_text("\n".join([
        "[options]", f"mode {mode}", f"depth {depth}", "multiclock on" if multiclock else "", "",
        "[engines]", "smtbmc yices", "",
        "[script]", f"read_slang {defines} --top {top} bpr_pkg.sv {' '.join(names)}", f"prep -top {top}", "",
        "[files]", pkg] + [str(out / f) if "/" not in f else f for f in files]) + "\n")
    start = time.monotonic()
    result = subprocess.run(["sby", "-f", str(sby)], cwd=out, capture_output=True, text=True, timeout=600)
    seconds = time.monotonic() - start
    status = "ERROR"
    for word in ("PASS", "FAIL"):
        if f"DONE ({word}" in result.stdout:
            status = word
    if mode == "prove" and "DONE (UNKNOWN" in result.stdout:
        status = "UNKNOWN"
    return status, seconds


def main():
    out = pathlib.Path(sys.argv[1]).resolve()
    out.mkdir(parents=True, exist_ok=True)
    # --lp: release 1.3's proofs on its patched copy, --meco: release 1.4.1's on its own, --fix: release 1.5.1's on its
    # own, else those of the frozen RTL
    lp = sys.argv[2:] == ["--lp"]
    meco = sys.argv[2:] == ["--meco"]
    fix = sys.argv[2:] == ["--fix"]
    if sys.argv[2:] and not (lp or meco or fix):
        sys.exit(f"PROOF ERROR: unknown arguments {sys.argv[2:]}")
    if lp:
        lp_sources(out)
        jobs, pkg = LP_JOBS, str(LP_RTL / "bpr_pkg.sv")
    elif meco:
        meco_sources(out)
        jobs, pkg = MECO_JOBS, str(MECO_RTL / "bpr_pkg.sv")
    elif fix:
        fix_sources(out)
        jobs, pkg = FIX_JOBS, str(FIX_RTL / "bpr_pkg.sv")
    else:
        sources(out)
        jobs, pkg = JOBS, PKG
    wrong = 0
    for job in jobs:
        status, seconds = run(out, job, pkg)
        ok = status == job[-1]
        wrong += not ok
        print(f"{'ok' if ok else 'WRONG'}  {job[0]}: {status} (expected {job[-1]}), {seconds:.1f} s")
    print("PROOFS PASS" if not wrong else f"PROOFS FAIL: {wrong} jobs")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
