#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks, after `make` has built them
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-4}
logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc

# The flow folders to judge: the make targets' own by default
slice_work=${SLICE_WORK:-build/aft_slice}
top_work=${TOP_WORK:-build/aft_top}
slice=$slice_work/results/asap7/aft_slice/base
top=$top_work/results/asap7/aft_top/base

step() {
  local name=$1
  shift
  echo "$*" > "$logs/$name.log"
  "$@" >> "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
  echo "$name: exit $(cat "$logs/$name.rc")"
}

# The sign-off command, the slice first: the top's check of its levels reads the slice's run
step signoff-slice signoff run signoff/aft_slice.toml -j "$cores" -D work="$slice_work"
step signoff-top signoff run signoff/aft_top.toml -j "$cores" -D work="$top_work" -D slice="$slice_work"

# Own checks
step scan-slice python3 scripts/scan/scan_shift.py aft_slice "$slice/6_final.odb"
step scan-top python3 scripts/scan/scan_shift.py aft_top "$top/6_final.odb" "$slice/6_final.odb"
step xcheck python3 scripts/xcheck/xcheck.py
step slvt-slice-synth python3 scripts/check_slvt.py "$slice/1_2_yosys.v"
step slvt-slice-routed python3 scripts/check_slvt.py "$slice/6_final.odb"
step slvt-top-synth python3 scripts/check_slvt.py "$top/1_2_yosys.v"
step slvt-top-routed python3 scripts/check_slvt.py "$top/6_final.odb"
step pin-order python3 scripts/check_pin_order.py "$top/6_final.odb" flow/aft_top/pins.txt
step floorplan-slice python3 scripts/check_floorplan.py aft_slice "$slice/6_final.odb"
step floorplan-top python3 scripts/check_floorplan.py aft_top "$top/6_final.odb"
step flat-timing python3 scripts/flat_timing/flat_timing.py build/signoff/aft_slice build/signoff/aft_top
step ir-sum python3 scripts/ir_sum.py build/signoff/aft_slice/report.json build/signoff/aft_top/report.json

passed=0
failed=0
for rc in "$logs"/*.rc; do
  if [ "$(cat "$rc")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $(basename "$rc" .rc)"
  fi
done
echo "signoff: $passed passed, $failed failed (logs in $logs)"
[ "$failed" -eq 0 ]
