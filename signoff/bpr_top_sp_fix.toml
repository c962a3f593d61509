# Release 1.5.1: release 1.4.1's logic with the record tag rings and the bank reset (release 1.5's patch on release
# 1.4.1's source, then release 1.5.1's), laid out anew with release 1.4's spare clusters and release 1.3's column
# (make final-bpr_top_fix).
include = "signoff/bpr_top_sp.limits.toml"
name = "bpr_top_sp-fix"
design = "designs/bpr_top_sp_fix.json"

# four times the tools' time-outs; the CPU limit of the mutant proofs does not follow it (the verification page's mutant section)
patience = 4

[files]
synth = "build/bpr_top_fix/synth.v"
def = "build/bpr_top_fix/final.def"
gds = "build/bpr_top_fix/final.gds"

# Pin compatibility with release 1.1, as releases 1.3 to 1.4.1 keep it: release 1.1's outline, ports, pin positions and
# pin order, with no exception. The start is release 1.1's routed DEF cut to its outline, rows and pins (and one
# component, since sign-off reads the start as a design), committed with its generator (make fix-frozen-start).
[frozen]
start = "flow/fix/release_1_1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5.1 takes release 1.4.1's slot in the chip, which is release 1.1's: its outline, ports, pin positions and pin order are release 1.1's"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/bpr_top_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpr_top_lp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bpr_top_lp/capture.sdc"]

# The tester drives and strobes the functional ports on tclk in shift, with the scan ports' 16 ns.
[[timing.port]]
name = ["adc_*", "m_axis_*", "reg_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# macros
# the kit's behavioral core behind a model that reports every access to the bench's bank checks
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/fix/src/tb/sram_256x64_model.sv"]

[[macro]]
name = "bpr_acc_col_lp"
lef = "build/bpr_acc_col_lp/bpr_acc_col_lp.lef"
gds = "build/bpr_acc_col_lp/final.gds"
lib = { slow = "build/bpr_acc_col_lp/bpr_acc_col_lp_slow.lib", typical = "build/bpr_acc_col_lp/bpr_acc_col_lp_typ.lib", fast = "build/bpr_acc_col_lp/bpr_acc_col_lp_fast.lib" }
report = "build/signoff/bpr_acc_col_lp/report.json"

# scan
[[inserted]]
hold = { scan_en = 0, "u_acc_col*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, through the columns' scan inputs, which the RTL ties to 0"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and each domain's two-flop synchronizer releases it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cclk_side.u_count_cdc.ack", "u_cclk_side.u_count_cdc.request", "u_cclk_side.u_ctrl_cdc.ack", "u_cclk_side.u_ctrl_cdc.request", "u_cclk_side.u_drop_cdc.ack", "u_cclk_side.u_drop_cdc.toggle", "u_cclk_side.u_fifo.read_gray", "u_cclk_side.u_fifo.write_gray", "u_cclk_side.u_slip_cdc.ack", "u_cclk_side.u_slip_cdc.toggle", "u_cclk_side.u_tap_sat_cdc.ack", "u_cclk_side.u_tap_sat_cdc.toggle", "u_cclk_side.u_tapcmd_cdc.answer", "u_cclk_side.u_tapcmd_cdc.request"]
reason = "handshake toggles and Gray-coded FIFO pointers, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cclk_side.u_reg_port.clear_request"]
reason = "the drop count clear's request toggle, into a two-flop synchronizer of sclk; its answer returns in the counter snapshot"

[[crossing]]
scheme = "reset"
from = ["u_cclk_side.sclk_running"]
reason = "the sclk domain's reset state reaches cclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cclk_side.u_tapcmd_cdc.held_write", "u_cclk_side.u_tapcmd_cdc.held_word", "u_cclk_side.u_tapcmd_cdc.held_slot", "u_cclk_side.u_tapcmd_cdc.answer_word"]
reason = "tap command and its answer are held until the synchronized request or acknowledge toggle takes them"

[[crossing]]
scheme = "qualified"
from = ["u_cclk_side.u_ctrl_cdc.held", "u_cclk_side.u_count_cdc.snapshot"]
reason = "control fields and counter snapshots are held until the synchronized toggle takes them"

[[crossing]]
scheme = "qualified"
from = ["u_cclk_side.u_fifo.storage"]
reason = "FIFO words are read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_cclk.dom_q", "u_occ_sclk.dom_q"]
reason = "the test_dom flop runs on tclk and each controller takes it through a two-flop synchronizer on its functional clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode holds the synchronized resets released, so rst_n reaches only the synchronizers and controller flops"

# the RTL's own assertions, each seen to fire on a planted fault
[[fault]]
patch = "tests/faults/tap_host_over_read.patch"
build = "make fix-src"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_pending_never_clears.patch"
build = "make fix-src"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_write_back_late.patch"
build = "make fix-src"
fails = "bench"

[[fault]]
patch = "tests/faults/occ_one_pulse.patch"
build = "make fix-src"
fails = "bench"

# the sclk_stop run's check of a read answered in the time-out's cycle
[[fault]]
patch = "tests/faults/tap_timeout_ignores_answer.patch"
build = "make fix-src"
fails = "bench"

# the drop count clear's acknowledge waits for its answer, which the drops_clear run's DROPS reads show
[[fault]]
patch = "eco/faults/clear_ack_before_answer.patch"
build = "make fix-src"
fails = "bench:run/test=drops_clear"

# the clear at a saturated count, which the drops_clear run's saturated phase reads at the ports
[[fault]]
patch = "eco/faults/saturated_clear_ignored.patch"
build = "make fix-src"
fails = "bench:run/test=drops_clear"

# the rule that a drop in the clear's cycle is counted, which cclk_side_tb's probe FIFO checks at clear_taken
[[fault]]
patch = "eco/faults/clear_loses_its_drop.patch"
build = "make fix-src"
command = "make fix-unit FIX_UNIT_BENCHES=cclk_side_tb"
says = "a drop in the clear's cycle was not counted"

# release 1.4.1's addr_error run: STATUS.addr_error, its clear and reset, the map's registers around each access
# outside it, the acknowledge's cycle and ID revision 0x03
[[fault]]
patch = "meco/faults/addr_error_never_set.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_six_bits.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_at_drops_clr.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_cleared_by_any_write.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_cleared_by_bit_7.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_kept_through_reset.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/revision_kept.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/unlisted_write_loads_tap_slot.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/unlisted_read_gives_tap_lo.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/odd_address_acknowledged_late.patch"
build = "make fix-src"
fails = "bench:run/test=addr_error"

# release 1.5.1's record tag rings, which resync_records_tb checks at the ports after windows closed by resynchronizations
# that come close together
[[fault]]
patch = "fix/faults/moment_tags_three_entries.patch"
build = "make fix-src"
command = "make fix-tests FIX_TESTS=resync_records_tb"
says = "is slot 0 win_seq"

# release 1.5's bank reset, which bank_reset_tb checks at every bank pin when rst_n falls around a bank write
[[fault]]
patch = "fix/faults/tap_strobe_on_domain_reset.patch"
build = "make fix-src"
command = "make fix-tests FIX_TESTS=bank_reset_tb"
says = "inside the hold window"

# the banks' clock gate, which the bench's bank watch checks: no bank access at an edge while rst_n is low, but the
# first edge after its fall
[[fault]]
patch = "fix/faults/bank_clock_free.patch"
build = "make fix-src"
fails = "bench"

# the banks' gate, which opens again once the bank reset holds; bank_clock_tb checks it edge by edge
[[fault]]
patch = "fix/faults/bank_gate_stays_closed.patch"
build = "make fix-src"
command = "make fix-tests FIX_TESTS=bank_clock_tb"
says = "gave 0 bank edges"

# release 1.5.1's gate enable from the bank reset's flops, which bank_gate_tb checks at each phase of a reset's fall
[[fault]]
patch = "fix/faults/gate_enable_on_domain_reset.patch"
build = "make fix-src"
command = "make fix-tests FIX_TESTS=bank_gate_tb"
says = "off a rising edge of its clock"

# survivor 14 of release 1.5.1's draw, bit 20 of the moment unit's fourth tag entry inverted, which tag_ring_tb catches
# at the ring's read
[[fault]]
patch = "fix/faults/moment_tag_entry_bit_inverted.patch"
build = "make fix-src"
command = "make fix-tests FIX_TESTS=tag_ring_tb"
says = "moment ring read at cycle"
