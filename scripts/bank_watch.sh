#!/bin/sh
# The top bench with the bank watch bound to the SRAM macros and the columns, outside sign-off, whose bench may not bind.
# usage: scripts/bank_watch.sh OUT DESIGN_JSON SOURCE COLUMN [FAULT_PATCH SAYS]
# SOURCE holds rtl/ and tb/; with a fault, a copy of it is patched and some run must fail saying SAYS.
set -u
out=$1; design=$2; source=$3; column=$4; fault=${5:-}; says=${6:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out/logs"

if [ -n "$fault" ]; then
  mkdir -p "$out/src"
  cp -r "$source/rtl" "$source/tb" "$out/src/"
  patch -d "$out/src" -p1 --no-backup-if-mismatch < "$fault" > "$out/patch.log" 2>&1 || { cat "$out/patch.log"; echo "bank watch: $fault does not apply"; exit 1; }
  source=$out/src
fi

rtl="$source/rtl/bpr_pkg.sv $(ls "$source"/rtl/*.sv | grep -v '/bpr_pkg.sv$' | sort)"
models="-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique +define+BANK_COLUMN=$column --Mdir "$out/obj" --top-module bpr_tb -o bench \
  -I"$source/tb" $rtl $models "$source/tb/bpr_model_pkg.sv" tests/bank/bank_watch.sv "$source/tb/bpr_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bank watch: the bench does not build"; exit 1; }

# the runs and the period of the design's bench entry
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$out/runs.txt"
test -s "$out/runs.txt" || { echo "bank watch: no runs in $design"; exit 1; }

# one run: passes with BENCH PASS and BANK WATCH PASS and no failure line
cat > "$out/run.sh" <<EOF
#!/bin/sh
log=$out/logs/\$(echo "\$*" | tr -d '+' | tr ' =' ',=').log
$out/obj/bench +verilator+seed+1 +verilator+rand+reset+1 \$* +period_ns=$period > \$log 2>&1
if grep -q '^BENCH PASS' \$log && grep -q '^BANK WATCH PASS' \$log && ! grep -q 'FAIL' \$log; then
  echo "bank watch: \$* pass"
else
  echo "bank watch: \$* FAIL: \$(grep -m1 'FAIL' \$log)"
fi
EOF
chmod +x "$out/run.sh"
start=$(date +%s)
xargs -P 4 -I{} sh -c "$out/run.sh {}" < "$out/runs.txt" | sort > "$out/verdicts.txt"
cat "$out/verdicts.txt"
runs=$(wc -l < "$out/runs.txt")
failed=$(grep -c ' FAIL: ' "$out/verdicts.txt")
echo "bank watch: $runs runs at $period ns, $failed failed, $(( $(date +%s) - start )) s"

if [ -n "$fault" ]; then
  if grep ' FAIL: ' "$out/verdicts.txt" | grep -qF "$says"; then
    echo "bank watch: $(basename "$fault") fails as expected"
    exit 0
  fi
  echo "bank watch: $(basename "$fault") passed, or failed without '$says'"
  exit 1
fi
[ "$failed" -eq 0 ] || exit 1
echo "BANK WATCH PASS"
