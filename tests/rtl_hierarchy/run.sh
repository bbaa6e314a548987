#!/bin/bash
# the top-level bench built with RTL_HIERARCHY, so that its checks on RTL signals that a
# netlist does not keep are compiled in; fails when any step cannot run or a run does not
# end in BENCH PASS
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/rtl_hierarchy
runs=("+test=command_reset" "+test=reset_apb" "+test=reset_both" "${@}")
rm -rf "$work"
mkdir -p "$work"

# kit cell models as the sign-off command writes them for the bench; its verdict is not read here
signoff run signoff/ibar_icf.toml --only lock,design,bench -j 4 --out "$work/so" > "$work/so.log" 2>&1
models="$work/so/bench/models.sv"
test -s "$models" || { echo "no cell models from signoff (see $work/so.log)"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DRTL_HIERARCHY --binary --top-module ibar_icf_tb -o bench \
  --Mdir "$work/obj" -j 4 --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  "$models" $files tb/ibar_icf_tb.sv > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "build failed"; exit 1; }

status=0
for plusargs in "${runs[@]}"; do
  log="$work/run.$(echo "$plusargs" | tr ' +=' '_..').log"
  timeout 600 "$work/obj/bench" $plusargs +period_ns=0.94118 > "$log" 2>&1 || true
  if [ "$(grep -v '^-' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "RTL_HIERARCHY $plusargs: pass"
  else
    echo "RTL_HIERARCHY $plusargs: FAIL (see $log)"
    grep -m 3 'BENCH FAIL' "$log" | sed 's/^/  /'
    status=1
  fi
done
exit $status
