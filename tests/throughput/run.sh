#!/bin/bash
# bench test rate_stream_b on seeds 1 to 15, three seeds a run; fails when any window of
# 1,000 cycles takes fewer than 8,000 candidates, or a step cannot run or a run does not end
# in BENCH PASS
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/throughput
starts=(1 4 7 10 13)
rm -rf "$work"
mkdir -p "$work"

# kit cell models as the sign-off command writes them for the bench
signoff run signoff/ibar_icf.toml --only lock,design,bench -j 4 --out "$work/so" > "$work/so.log" 2>&1 \
  || { tail -n 5 "$work/so.log"; echo "signoff bench run failed (see $work/so.log)"; exit 1; }
models="$work/so/bench/models.sv"
test -s "$models" || { echo "no cell models from signoff (see $work/so.log)"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --binary --top-module ibar_icf_tb -o bench \
  --Mdir "$work/obj" -j 4 --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$models" $files tb/ibar_icf_tb.sv > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "build failed"; exit 1; }

status=0
worst=""
worst_seed=""
short=0
for start in "${starts[@]}"; do
  log="$work/run.seed_$start.log"
  timeout 300 "$work/obj/bench" +test=rate_stream_b +seed=$start +period_ns=0.94118 > "$log" 2>&1 || true

  # one note a seed: "rate stream B, seed S: windows of 1000 cycles take N N N N N N candidates, ..."
  lines=$(sed -n 's/^\[[0-9]*\] rate stream B, seed \([0-9]*\): windows of [0-9]* cycles take \([0-9 ]*\) candidates, cand_ready low in \([0-9]*\) cycles$/\1 \3 \2/p' "$log")
  if [ "$(echo "$lines" | grep -c .)" -ne 3 ]; then
    echo "seed $start to $((start + 2)): FAIL, $(echo "$lines" | grep -c .) of 3 seeds reported (see $log)"
    status=1
  fi
  while read -r seed low counts; do
    [ -n "$seed" ] || continue
    echo "seed $seed: windows $counts, cand_ready low in $low cycles"
    for count in $counts; do
      if [ -z "$worst" ] || [ "$count" -lt "$worst" ]; then
        worst=$count
        worst_seed=$seed
      fi
      [ "$count" -ge 8000 ] || short=$((short + 1))
    done
  done <<< "$lines"

  if [ "$(grep -v '^-' "$log" | grep -v '^\s*$' | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "seed $start to $((start + 2)): FAIL (see $log)"
    status=1
  fi
done

[ "$short" -eq 0 ] || status=1
verdict=PASS
[ "$status" -eq 0 ] || verdict=FAIL
echo "rate stream B: worst window ${worst:-none} candidates (seed ${worst_seed:-none}), $short windows below 8000: $verdict"
exit $status
