include = "signoff/bpr_top.limits.toml"
design = "designs/bpr_top.json"

# four times the tools' time-outs; the CPU limit of the mutant proofs does not follow it (the verification page's mutant section)
patience = 4

[files]
synth = "build/bpr_top/synth.v"
def = "build/bpr_top/final.def"
gds = "build/bpr_top/final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/bpr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bpr_top/capture.sdc"]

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
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_256x64_model.sv"]

[[macro]]
name = "bpr_acc_col"
lef = "build/bpr_acc_col/bpr_acc_col.lef"
gds = "build/bpr_acc_col/final.gds"
lib = { slow = "build/bpr_acc_col/bpr_acc_col_slow.lib", typical = "build/bpr_acc_col/bpr_acc_col_typ.lib", fast = "build/bpr_acc_col/bpr_acc_col_fast.lib" }
report = "build/signoff/bpr_acc_col/report.json"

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
fails = "bench"

[[fault]]
patch = "tests/faults/tap_pending_never_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_write_back_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/occ_one_pulse.patch"
fails = "bench"

# the sclk_stop run's check of a read answered in the time-out's cycle
[[fault]]
patch = "tests/faults/tap_timeout_ignores_answer.patch"
fails = "bench"

# the bank checks of the SRAM model: a byte mask off all ones, and a bank that the checks can't name
[[fault]]
patch = "tests/faults/sram_bit_mask_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_bank_renamed.patch"
fails = "bench"
