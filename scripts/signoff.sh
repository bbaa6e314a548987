#!/bin/bash
# sign-off of both levels, then the project's own scripts on the final netlists and the RTL.
# Every step runs; the summary counts them, and the exit status is 1 if any step
# failed or a sign-off verdict is neither PASS nor OPEN.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/signoff_steps/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s)"
  fi
  grep -h "^SIGNOFF \|PASS$\|FAIL" "$log" | tail -n 3 | sed 's/^/   | /'
}

mkdir -p build/signoff_steps

# signoff exits 0 on PASS and OPEN
step signoff_partition signoff run signoff/icf_partition.toml -j "$jobs"
step signoff_top signoff run signoff/ibar_icf.toml -j "$jobs"

step scan_enable_partition env CHECK_ODB=build/flow/icf_partition/results/asap7/icf_partition/eco/6_final.odb \
  openroad -exit -no_splash scripts/scan_enable_check.tcl
step scan_enable_top env CHECK_ODB=build/flow/ibar_icf/results/asap7/ibar_icf/eco4/6_final.odb \
  openroad -exit -no_splash scripts/scan_enable_check.tcl
step scan_shift_sim bash scripts/scan_shift_sim.sh
step bist_netlist_sim bash scripts/bist_netlist_sim.sh
step four_state_netlist bash tb/four_state/run_netlist.sh
step flat_timing_slow bash scripts/flat_timing.sh slow
step flat_timing_fast bash scripts/flat_timing.sh fast
step ir_shift env IR_VCD=build/netsim/scan/shift_window.vcd IR_VCD_SCOPE_TOP=scan_shift_tb/dut \
  IR_VCD_SCOPE_PART=scan_shift_tb/dut/u_partition0 python3 scripts/ir_shift.py
step ir_func python3 scripts/ir_func.py
step targets python3 scripts/targets.py
step throughput bash tests/throughput/run.sh

echo "$passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
