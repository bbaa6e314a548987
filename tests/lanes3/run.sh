#!/bin/bash
# the top-level bench on a copy of the RTL built with LANES = 3 (review R9);
# fails when any step cannot run or a run does not end in BENCH PASS
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/lanes3
runs=("+test=random +seed=7" "+test=workload" "${@}")
rm -rf "$work"
mkdir -p "$work/rtl"

# kit cell models as the sign-off command writes them for the bench
signoff run signoff/ibar_icf.toml --only lock,design,bench --out "$work/so" > "$work/so.log"
models="$work/so/bench/models.sv"
test -s "$models"

cp rtl/*.sv "$work/rtl/"
sed -i 's/localparam int LANES = 2;/localparam int LANES = 3;/' "$work/rtl/icf_pkg.sv"
grep -q 'localparam int LANES = 3;' "$work/rtl/icf_pkg.sv"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$work/rtl/#g")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --binary --top-module ibar_icf_tb -o bench \
  --Mdir "$work/obj" -j 4 --x-initial unique --x-assign unique \
  "$models" $files macros/*.sv tb/ibar_icf_tb.sv > "$work/build.log" 2>&1

status=0
for plusargs in "${runs[@]}"; do
  log="$work/run.$(echo "$plusargs" | tr ' +=' '_..').log"
  timeout 300 "$work/obj/bench" $plusargs +period_ns=0.94118 > "$log" 2>&1 || true
  grep -h '^FIGURE' "$log" | sed "s/^/LANES=3 $plusargs: /" || true
  if [ "$(grep -v '^-' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "LANES=3 $plusargs: pass"
  else
    echo "LANES=3 $plusargs: FAIL (see $log)"
    status=1
  fi
done
exit $status
