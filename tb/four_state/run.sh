#!/bin/bash
# four-state check of the control outputs after reset; extra arguments go to the simulation as plusargs
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/four_state
mkdir -p "$out"
cd "$root"

command -v iverilog > /dev/null || { echo "iverilog not found"; exit 2; }
stdcells=${ASAP7_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
cells=$(ls $stdcells/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
[ -n "$cells" ] || { echo "ASAP7 cell models not found"; exit 2; }

files="tb/four_state/icf_four_state_tb.sv rtl/icf_pkg.sv $(ls rtl/*.sv | grep -v icf_pkg.sv) $(ls macros/*.sv)"
iverilog -g2012 -DRTL_HIERARCHY -o "$out/sim.vvp" -s icf_four_state_tb $files $cells > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out/compile.log" | head -20; echo "compile failed"; exit 1; }
timeout 600 vvp -n "$out/sim.vvp" "$@" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || exit 1
grep -q "FOUR-STATE FAIL" "$out/sim.log" && exit 1
grep -q "FOUR-STATE PASS" "$out/sim.log" || exit 1
exit 0
