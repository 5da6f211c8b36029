#!/usr/bin/env bash
# Checks run on every landing; each step passes or fails on its exit code
set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

slice_placed=build/aft_slice/results/asap7/aft_slice/base/3_3_place_gp.odb
top_synth=build/aft_top/results/asap7/aft_top/base/1_synth.v

step function-top signoff run signoff/aft_top.toml -j "$cores" --only lock,design,bench,mutants --out build/signoff/ci_function_top
step function-slice signoff run signoff/aft_slice.toml -j "$cores" --only lock,design,bench --out build/signoff/ci_function_slice
step flow-slice make --no-print-directory ci-flow
step early-slice signoff run signoff/aft_slice.toml -j "$cores" --early "$slice_placed" --out build/signoff/ci_early_slice
step synth-top make --no-print-directory top-synth-ci
step early-top signoff run signoff/aft_top.toml -j "$cores" --early "$top_synth" --out build/signoff/ci_early_top
step floorplan-slice python3 scripts/check_floorplan.py aft_slice "$slice_placed"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
