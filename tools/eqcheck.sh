#!/bin/sh
# usage: tools/eqcheck.sh LEVEL
set -e
level=$1
lib=$PLATFORM_DIR/lib

# eqcheck refuses paths through links and inputs in its own folder
work=$(readlink -f build/$level)/eq
rm -rf "$work"
mkdir -p "$work/in"

if [ "$level" = bpr_acc_col ]; then
  rtl="rtl/bpr_pkg.sv rtl/bpr_acc_col.sv rtl/bpr_sram_256x64.sv"
  boxes=""
  clocks="[clk]"
  constants="{scan_en: 0}"
else
  rtl=$(ls rtl/*.sv)
  boxes="--blackbox bpr_acc_col"
  clocks="[sclk, cclk, tclk]"
  constants="{scan_en: 0, test_mode: 0}"
fi
rtl=$(echo $rtl | tr ' ' '\n' | sed "s|^|$(pwd)/|")
gatesyn ref --top "$level" --lib "$lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --lib "$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
  $boxes --remove-port scan_out -o "$work/in/ref.v" $rtl

# the scan outputs leave the netlist's ports too, as the reference has none
python3 - "build/$level/place.v" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[header_end:], count=1, flags=re.M)
# a column's scan input matters only in shift, which its own check covers; give it the RTL's tie
body = re.sub(r"(bpr_acc_col \S+ \((?:[^;])*?\.scan_in\()[^)]*\)", r"\g<1>1'b0)", body)
open(sys.argv[2], "w").write(header + body)
PY

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
constants: $constants
reset: {rst_n: 0}
reset_cycles: 4
hints: ['$(readlink -f build/$level)/stages']
budget_wall_s: 1200
threads: 4
report_json: report.json
JOB
cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
