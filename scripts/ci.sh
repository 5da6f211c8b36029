#!/usr/bin/env bash
# Checks run on every landing. The function checks and the slice flow run side
# by side (four and eight threads); each step passes or fails on its exit code.
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc

slice_placed=build/aft_slice/results/asap7/aft_slice/base/3_3_place_gp.odb
top_synth=build/aft_top/results/asap7/aft_top/base/1_synth.v

step() {
  local name=$1
  shift
  echo "$*" > "$logs/$name.log"
  "$@" >> "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
}

function_group() {
  step chain-tests python3 scripts/chain/test_chain.py
  step function-top signoff run signoff/aft_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_top
  step function-slice signoff run signoff/aft_slice.toml -j 4 --only lock,design,bench --out build/signoff/ci_function_slice
}

flow_group() {
  step flow-slice make --no-print-directory ci-flow
  step early-slice signoff run signoff/aft_slice.toml -j 4 --early "$slice_placed" --out build/signoff/ci_early_slice
  step floorplan-slice python3 scripts/check_floorplan.py aft_slice "$slice_placed"
  step synth-top make --no-print-directory top-synth-ci
  step early-top signoff run signoff/aft_top.toml -j 4 --early "$top_synth" --out build/signoff/ci_early_top
}

function_group &
function_pid=$!
flow_group
wait "$function_pid"

passed=0
failed=0
for name in chain-tests function-top function-slice flow-slice early-slice floorplan-slice synth-top early-top; do
  echo "=== $name"
  tail -n 40 "$logs/$name.log"
  if [ -f "$logs/$name.rc" ] && [ "$(cat "$logs/$name.rc")" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED"
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
