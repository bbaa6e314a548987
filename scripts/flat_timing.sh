#!/usr/bin/env bash
# usage: scripts/flat_timing.sh slow|fast
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
corner=${1:?name the corner, slow or fast}
case $corner in slow|fast) ;; *) echo "flat_timing: unknown corner $corner" >&2; exit 2 ;; esac

top=$root/build/flow/ibar_icf/results/asap7/ibar_icf/eco4
part=$root/build/flow/icf_partition/results/asap7/icf_partition/eco
export ICF_ROOT=$root
export FLAT_CORNER=$corner
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top/6_final.v}
export FLAT_PART_NETLIST=${FLAT_PART_NETLIST:-$part/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top/6_final.spef}
export FLAT_PART_SPEF=${FLAT_PART_SPEF:-$part/6_final.spef}
export FLAT_OUT=${FLAT_OUT:-$root/build/ftir/flat_timing}
modes=${FLAT_MODES:-func shift capture}
limit=${FLAT_TIMEOUT:-3600}
mkdir -p "$FLAT_OUT"

# the modes run side by side, one thread each
pids=()
for mode in $modes; do
  rm -f "$FLAT_OUT/$corner.$mode.row"
  FLAT_MODE=$mode timeout "$limit" sta -no_splash -exit -threads 1 "$root/scripts/flat_timing.tcl" \
    > "$FLAT_OUT/$corner.$mode.log" 2>&1 &
  pids+=($!)
done

failed=0
index=0
for mode in $modes; do
  if ! wait "${pids[$index]}"; then
    echo "flat_timing: $corner $mode failed, see $FLAT_OUT/$corner.$mode.log" >&2
    failed=1
  elif grep -q "^Error" "$FLAT_OUT/$corner.$mode.log" || [ ! -s "$FLAT_OUT/$corner.$mode.row" ]; then
    echo "flat_timing: $corner $mode gave no result, see $FLAT_OUT/$corner.$mode.log" >&2
    failed=1
  fi
  index=$((index + 1))
done
[ $failed -eq 0 ] || exit 1

rows=()
for mode in $modes; do
  rows+=("$FLAT_OUT/$corner.$mode.row")
done

summary=$FLAT_OUT/flat_timing.$corner.txt
{
  echo "# flat timing at the $corner corner, ps"
  echo "# netlists: $FLAT_TOP_NETLIST $FLAT_PART_NETLIST"
  echo "# parasitics: $FLAT_TOP_SPEF $FLAT_PART_SPEF"
  {
    echo "corner mode setup_wns setup_tns hold_wns hold_tns into_part_setup into_part_hold out_of_part_setup out_of_part_hold"
    cat "${rows[@]}"
  } | column -t
} > "$summary"
cat "$summary"

# verdict: every slack met
if awk -f "$root/scripts/flat_timing_slack.awk" "${rows[@]}"; then
  echo "flat_timing: $corner PASS"
else
  echo "flat_timing: $corner FAIL"
  exit 1
fi
