# Release 1.4.1: release 1.3's top with STATUS.addr_error and ID revision 0x03, made in metal and via layers only on
# release 1.4's routed database (bpr_top_sp) by the metal-only change's stages (make meco-final).
include = "signoff/bpr_top_sp_meco.limits.toml"
name = "bpr_top_sp_meco"
design = "designs/bpr_top_sp_meco.json"

# four times the tools' time-outs; the CPU limit of the mutant proofs does not follow it (the verification page's mutant section)
patience = 4

[files]
synth = "build/bpr_top_sp_meco_synth/synth.v"
def = "build/bpr_top_sp_meco/final.def"
gds = "build/bpr_top_sp_meco/final.gds"

# The change keeps release 1.4's base layers: every cell, its master and place, fill included, and the ports, pin
# shapes, pin order and outline, with no exception. The start is release 1.4's routed DEF.
[frozen]
start = "build/bpr_top_sp/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.4.1 is made in metal and via layers only on release 1.4's routed database, in its slot in the chip"

# The change's own count, before its sign-off run: the held check of its route (make meco-route, eco_held.rpt) gives
# 24 nets of the base routed again and 16 nets new, 40 nets on changed pins; no other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 40.0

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
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/meco/src/tb/sram_256x64_model.sv"]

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
build = "make meco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_pending_never_clears.patch"
build = "make meco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_write_back_late.patch"
build = "make meco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/occ_one_pulse.patch"
build = "make meco-src"
fails = "bench"

# the sclk_stop run's check of a read answered in the time-out's cycle
[[fault]]
patch = "tests/faults/tap_timeout_ignores_answer.patch"
build = "make meco-src"
fails = "bench"

# the drop count clear's acknowledge waits for its answer, which the drops_clear run's DROPS reads show
[[fault]]
patch = "eco/faults/clear_ack_before_answer.patch"
build = "make meco-src"
fails = "bench:run/test=drops_clear"

# the clear at a saturated count, which the drops_clear run's saturated phase reads at the ports
[[fault]]
patch = "eco/faults/saturated_clear_ignored.patch"
build = "make meco-src"
fails = "bench:run/test=drops_clear"

# the rule that a drop in the clear's cycle is counted, which cclk_side_tb's probe FIFO checks at clear_taken
[[fault]]
patch = "eco/faults/clear_loses_its_drop.patch"
build = "make meco-src"
command = "make meco-unit MECO_UNIT_BENCHES=cclk_side_tb"
says = "a drop in the clear's cycle was not counted"

# release 1.4.1's addr_error run: STATUS.addr_error, its clear and reset, the map's registers around each access
# outside it, the acknowledge's cycle and ID revision 0x03
[[fault]]
patch = "meco/faults/addr_error_never_set.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_six_bits.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_at_drops_clr.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_cleared_by_any_write.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_cleared_by_bit_7.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/addr_error_kept_through_reset.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/revision_kept.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/unlisted_write_loads_tap_slot.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/unlisted_read_gives_tap_lo.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"

[[fault]]
patch = "meco/faults/odd_address_acknowledged_late.patch"
build = "make meco-src"
fails = "bench:run/test=addr_error"
