include = "signoff/bpr_top.limits.toml"
name = "bpr_top-eco"
design = "designs/bpr_top_eco.json"

# four times the tools' time-outs; the CPU limit of the mutant proofs does not follow it (the verification page's mutant section)
patience = 4

[files]
synth = "build/bpr_top_eco/synth.v"
def = "build/bpr_top_eco/final.def"
gds = "build/bpr_top_eco/final.gds"

# release 1.1 is an ECO on release 1.0's routed layout; the run record gives each exception's own reason
[frozen]
start = "build/bpr_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco_clock_leaf_0", "u_cclk_side.*clear*", "u_cclk_side.u_count_cdc.snapshot[28]*",
  "_23004_", "_23005_", "_23006_", "_23007_", "_23008_", "_23009_", "_23010_", "_23011_", "_23012_", "_23013_",
  "_23014_", "_23015_", "_23016_", "_23060_", "_23067_", "_24000_", "_24001_", "_24002_", "_24003_", "_24004_",
  "_24006_", "_24007_", "_24008_", "_24009_", "_24010_", "_24011_", "_24012_", "_24013_", "_24014_", "_24015_",
  "_24016_", "_24017_", "_24018_", "_24019_", "_24020_", "_24021_", "_24022_", "_24023_", "_24024_", "_24025_",
  "_24026_", "_24027_", "_24028_", "_24029_", "_24030_", "_24031_", "_24032_", "_24033_", "_24034_", "_24035_",
  "_24036_", "_24121_", "_24464_", "_24465_", "_43372_", "_43373_", "_43374_", "_43375_", "_43376_", "_43377_",
  "_43378_", "_43379_", "_43380_", "_43381_", "_43382_", "_43383_", "_43384_", "_43385_", "_43386_", "_43387_",
  "_43388_", "_43389_", "_43390_", "_43460_", "_43461_", "_43462_", "_43463_", "_43464_", "_43465_", "_43607_",
  "_43698_",
]
reason = "the ECO sweeps the cells of the replaced fan-in cones, and its seven new flops and one new cclk leaf buffer join the clock tree"

# Goals from the ECO stages' own counts, set before the first sign-off run of the ECO'd layout. The netlist stage adds
# 212 cone cells, 1 buffer that joins a net of 8 pins, 7 scan flops and 1 clock leaf buffer and sweeps 81 dead cells;
# its repair adds 2 hold buffers. Fill is not counted. Nets routed again are at most the 339 nets on changed cells,
# the 3 of the repair and the 85 nets that the sweep removes.
[[goal]]
figure = "cells_added"
min = 7.0
max = 223.0

[[goal]]
figure = "cells_removed"
max = 81.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 427.0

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
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/src/tb/sram_256x64_model.sv"]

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
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_pending_never_clears.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_write_back_late.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/occ_one_pulse.patch"
build = "make eco-src"
fails = "bench"

# the sclk_stop run's check of a read answered in the time-out's cycle
[[fault]]
patch = "tests/faults/tap_timeout_ignores_answer.patch"
build = "make eco-src"
fails = "bench"

# the drop count clear's acknowledge waits for its answer, which the drops_clear run's DROPS reads show
[[fault]]
patch = "eco/faults/clear_ack_before_answer.patch"
build = "make eco-src"
fails = "bench:run/test=drops_clear"

# the clear at a saturated count, which the drops_clear run's saturated phase reads at the ports
[[fault]]
patch = "eco/faults/saturated_clear_ignored.patch"
build = "make eco-src"
fails = "bench:run/test=drops_clear"

# the rule that a drop in the clear's cycle is counted, which cclk_side_tb's probe FIFO checks at clear_taken
[[fault]]
patch = "eco/faults/clear_loses_its_drop.patch"
build = "make eco-src"
command = "make eco-unit"
says = "a drop in the clear's cycle was not counted"
