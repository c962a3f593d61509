#!/bin/sh
# usage: tools/eco_eqcheck.sh rtl|synth NETLIST RTL_DIR SYNTH_DIR WORK
# the ECO'd netlist against the patched RTL or against the patched synthesis, scan_en and test_mode held at 0
set -e
golden=$1
netlist=$2
rtl_dir=$3
synth_dir=$4
lib=$PLATFORM_DIR/lib

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$5"
work=$(readlink -f "$5")
rm -rf "$work"
mkdir -p "$work/in"

rtl=$(ls "$rtl_dir"/*.sv | while read -r file; do readlink -f "$file"; done)
gatesyn ref --top bpr_top --lib "$lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --lib "$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
  --blackbox bpr_acc_col --remove-port scan_out -o "$work/in/ref.v" $rtl

# the scan outputs leave the netlists' ports, as the reference has none; a column's scan input takes the RTL's tie
strip_scan() {
  python3 - "$1" "$2" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[header_end:], count=1, flags=re.M)
body = re.sub(r"(bpr_acc_col \S+ \((?:[^;])*?\.scan_in\()[^)]*\)", r"\g<1>1'b0)", body)
open(sys.argv[2], "w").write(header + body)
PY
}
strip_scan "$netlist" "$work/in/net.v"
if [ "$golden" = rtl ]; then
  golden_file=in/ref.v
  coarse=true
else
  strip_scan "$synth_dir/synth.v" "$work/in/synth.v"
  golden_file=in/synth.v
  coarse=false
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['$golden_file', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bpr_top'
verilog_design2_top: 'bpr_top'
liberty_files: ['$lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: $coarse
clock: [sclk, cclk, tclk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['$(readlink -f "$synth_dir")/stages']
budget_wall_s: 1200
threads: 4
report_json: report.json
JOB
cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
