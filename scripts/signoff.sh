#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks, after `make` has built them.
#   scripts/signoff.sh [all|slice|top]
# slice: the sign-off command on the slice and the slice's own checks;
# top: the same for the top, then the checks across both levels, and the tally
# of both parts, where a slice step that has not run counts as failed;
# all (the default): both parts.
set -u
cd "$(dirname "$0")/.."

part=${1:-all}
case "$part" in
  all|slice|top) ;;
  *) echo "signoff.sh: unknown part '$part' (all, slice or top)" >&2; exit 2 ;;
esac

cores=${SIGNOFF_CORES:-4}
# SIGNOFF_ARGS: more arguments of the sign-off command, such as --record
# after a change that moves the recorded figures (CI can't record)
read -r -a extra <<< "${SIGNOFF_ARGS:-}"
logs=build/signoff_logs
mkdir -p "$logs"

# The flow folders to judge: the make targets' own by default
slice_work=${SLICE_WORK:-build/aft_slice}
top_work=${TOP_WORK:-build/aft_top}
slice=$slice_work/results/asap7/aft_slice/base
top=$top_work/results/asap7/aft_top/base

SLICE_STEPS="signoff-slice scan-slice xcheck slvt-slice-synth slvt-slice-routed floorplan-slice"
TOP_STEPS="signoff-top scan-top slvt-top-synth slvt-top-routed pin-order floorplan-top flat-timing ir-sum"

clear() {
  local name
  for name in "$@"; do
    rm -f "$logs/$name.log" "$logs/$name.rc"
  done
}

step() {
  local name=$1
  shift
  echo "$*" > "$logs/$name.log"
  "$@" >> "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
  echo "$name: exit $(cat "$logs/$name.rc")"
}

# The slice first: the top's check of its levels reads the slice's run
if [ "$part" != top ]; then
  # shellcheck disable=SC2086
  clear $SLICE_STEPS
  step signoff-slice signoff run signoff/aft_slice.toml -j "$cores" -D work="$slice_work" "${extra[@]}"
  step scan-slice python3 scripts/scan/scan_shift.py aft_slice "$slice/6_final.odb"
  step xcheck python3 scripts/xcheck/xcheck.py
  step slvt-slice-synth python3 scripts/check_slvt.py "$slice/1_2_yosys.v"
  step slvt-slice-routed python3 scripts/check_slvt.py "$slice/6_final.odb"
  step floorplan-slice python3 scripts/check_floorplan.py aft_slice "$slice/6_final.odb"
fi

if [ "$part" != slice ]; then
  # shellcheck disable=SC2086
  clear $TOP_STEPS
  step signoff-top signoff run signoff/aft_top.toml -j "$cores" -D work="$top_work" -D slice="$slice_work" "${extra[@]}"
  step scan-top python3 scripts/scan/scan_shift.py aft_top "$top/6_final.odb" "$slice/6_final.odb"
  step slvt-top-synth python3 scripts/check_slvt.py "$top/1_2_yosys.v"
  step slvt-top-routed python3 scripts/check_slvt.py "$top/6_final.odb"
  step pin-order python3 scripts/check_pin_order.py "$top/6_final.odb" flow/aft_top/pins.txt
  step floorplan-top python3 scripts/check_floorplan.py aft_top "$top/6_final.odb"
  step flat-timing python3 scripts/flat_timing/flat_timing.py build/signoff/aft_slice build/signoff/aft_top
  step ir-sum python3 scripts/ir_sum.py build/signoff/aft_slice/report.json build/signoff/aft_top/report.json
fi

# The tally: the slice's steps alone for the slice part, every step otherwise
tallied=$SLICE_STEPS
[ "$part" != slice ] && tallied="$SLICE_STEPS $TOP_STEPS"
passed=0
failed=0
for name in $tallied; do
  if [ ! -f "$logs/$name.rc" ]; then
    failed=$((failed + 1))
    echo "FAILED: $name (not run)"
  elif [ "$(cat "$logs/$name.rc")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $name"
  fi
done
echo "signoff ($part): $passed passed, $failed failed (logs in $logs)"
[ "$failed" -eq 0 ]
