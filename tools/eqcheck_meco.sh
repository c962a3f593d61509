#!/bin/sh
# usage: tools/eqcheck_meco.sh NETLIST GOLDEN_NETLIST RTL_SOURCE HINTS_DIR WORK
# a laid-out top (scan chains, spare cells) against a synthesized netlist of the same RTL: the metal-only change's
# netlist against the patched RTL's synthesis, or a spare base against release 1.3's. Scan ports leave both, the
# columns' scan inputs take the RTL's tie, scan_en and test_mode are held at 0, clock gates are proved as enables.
set -e
netlist=$1
golden=$2
src=$3/rtl
hints=$(readlink -f "$4")
lib=$PLATFORM_DIR/lib

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$5"
work=$(readlink -f "$5")
rm -rf "$work"
mkdir -p "$work/in"

# the column's box, as the RTL's reference synthesis declares it
rtl=$(for file in $src/bpr_pkg.sv $(ls $src/*.sv | grep -v /bpr_pkg.sv); do readlink -f "$file"; done)
gatesyn ref --top bpr_top --lib "$lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --lib "$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
  --blackbox bpr_acc_col_lp --remove-port scan_out -o "$work/in/ref.v" $rtl

strip_scan() {
  python3 - "$1" "$2" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[header_end:], count=1, flags=re.M)
body = re.sub(r"(bpr_acc_col_lp \S+ \((?:[^;])*?\.scan_in\()[^)]*\)", r"\g<1>1'b0)", body)
open(sys.argv[2], "w").write(header + body)
PY
}
strip_scan "$netlist" "$work/in/net.v"
strip_scan "$golden" "$work/in/golden.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bpr_top'
verilog_design2_top: 'bpr_top'
liberty_files: ['$lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: false
clock: [sclk, cclk, tclk]
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['$hints']
budget_wall_s: 1200
threads: ${EQCHECK_THREADS:-4}
report_json: report.json
JOB
cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
