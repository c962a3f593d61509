#!/bin/sh
# usage: tools/eqcheck_lp.sh LEVEL NETLIST WORK [open-gate]
# a release 1.3 netlist against the patched RTL, guided by the hints of its synthesis, with its clock gates proved
# as enables; open-gate first ties the GATE pin of the netlist's first sg13g2_slgcp_1 high, a fault the proof must find
# EQCHECK_SOURCE and EQCHECK_BUILD name another source copy and its synthesis folder (release 1.4.1's), and
# EQCHECK_THREADS bounds the proof's threads
set -e
level=$1
netlist=$2
fault=$4
lib=$PLATFORM_DIR/lib
src=${EQCHECK_SOURCE:-build/lp/src}/rtl
synthesis=${EQCHECK_BUILD:-build/$level}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$3"
work=$(readlink -f "$3")
rm -rf "$work"
mkdir -p "$work/in"

if [ "$level" = bpr_acc_col_lp ]; then
  top=bpr_acc_col_lp
  rtl="$src/bpr_pkg.sv $src/bpr_acc_col_lp.sv $src/bpr_sram_256x64.sv"
  boxes=""
  clocks="[clk]"
  constants="{scan_en: 0}"
else
  top=bpr_top
  rtl="$src/bpr_pkg.sv $(ls $src/*.sv | grep -v /bpr_pkg.sv)"
  boxes="--blackbox bpr_acc_col_lp"
  clocks="[sclk, cclk, tclk]"
  constants="{scan_en: 0, test_mode: 0}"
fi
rtl=$(for file in $rtl; do readlink -f "$file"; done)
gatesyn ref --top "$top" --lib "$lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --lib "$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
  $boxes --remove-port scan_out -o "$work/in/ref.v" $rtl

# the scan outputs leave the netlist's ports too, as the reference has none; a column's scan input takes the RTL's tie
python3 - "$netlist" "$work/in/net.v" "$fault" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[header_end:], count=1, flags=re.M)
body = re.sub(r"(bpr_acc_col_lp \S+ \((?:[^;])*?\.scan_in\()[^)]*\)", r"\g<1>1'b0)", body)
if sys.argv[3] == "open-gate":
    body, count = re.subn(r"(sg13g2_slgcp_1 [^;]*?\.GATE\()[^)]*\)", r"\g<1>1'b1)", body, count=1)
    if count != 1:
        sys.exit("eqcheck_lp: no sg13g2_slgcp_1 in the netlist to hold open")
open(sys.argv[2], "w").write(header + body)
PY

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
clock_gates: as_enables
constants: $constants
reset: {rst_n: 0}
reset_cycles: 4
hints: ['$(readlink -f "$synthesis")/hints']
budget_wall_s: 1200
threads: ${EQCHECK_THREADS:-8}
report_json: report.json
JOB
cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
