#!/bin/bash
# landing checks; each step must run and pass, and the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/   | /'
  fi
}

mkdir -p build/ci

step lock signoff lock
step model_selftest python3 -m model.selftest
step cases_current python3 -m model.gen_cases --check
step bench_top signoff run signoff/ibar_icf.toml --only lock,design,bench,coverage,mutants -j 12 --out build/ci/top
step bench_partition signoff run signoff/icf_partition.toml --only lock,design,bench --out build/ci/part
step four_state bash tb/four_state/run.sh
step rtl_hierarchy bash tests/rtl_hierarchy/run.sh
step lanes3 bash tests/lanes3/run.sh
step part_gpl make part-gpl
step floorplan_check make part-check
step early_partition make part-early
step top_synth make top-synth
step early_top make top-early

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
