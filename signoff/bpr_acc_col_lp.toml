include = "signoff/bpr_acc_col_lp.limits.toml"
design = "designs/bpr_acc_col_lp.json"

[files]
synth = "build/bpr_acc_col_lp/synth.v"
def = "build/bpr_acc_col_lp/final.def"
gds = "build/bpr_acc_col_lp/final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/bpr_acc_col_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpr_acc_col_lp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bpr_acc_col_lp/capture.sdc"]

# Partition budgets, the project's own. Every port is a flop on both sides of the boundary, so the top takes 5.0 ns of
# the 7.5 ns sclk cycle and the column 2.5 ns. Shift keeps the same figures on its 40 ns cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the column at its own ports: reads that meet their bank's write, and sum_bins held between sums
[[extra_bench]]
top = "acc_col_tb"
files = ["build/lp/src/tests/unit/acc_col_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# macros
# the kit's behavioral core behind a model that reports every access to the bench's bank checks
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/lp/src/tb/sram_256x64_model.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched by location after global placement"

# clock gates
[[inserted]]
hold = { "sg13g2_slgcp_1/SCE" = 0 }
stage = "layout"
reason = "synthesis ties the SCE pin of every clock gate that it infers low; the floorplan stage puts each on scan_en, so that every gated register shifts on each tclk edge"

# the column unit bench's own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/acc_col_odd_read_meets_write.patch"
build = "make lp-src"
command = "make lp-unit LP_UNIT_BENCHES=acc_col_tb"
says = "(bank 1 word 43)"

[[fault]]
patch = "tests/faults/acc_col_sum_bins_unheld.patch"
build = "make lp-src"
command = "make lp-unit LP_UNIT_BENCHES=acc_col_tb"
says = "without sum_valid"
