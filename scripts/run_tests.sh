#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Runs the landing checks and counts the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/test-logs
rm -rf "$logs"
mkdir -p "$logs"

# One step: its log, and a status file that holds its exit code
step() {
  local name="$1"
  shift
  local start=$SECONDS
  "$@" >"$logs/${name}.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" >"$logs/${name}.status"
  return "$status"
}

# Groups run side by side; the steps of a group run in order and stop at
# the first failure, so a later step never reads a missing database.
group_function_walker() {
  step walker-function signoff run signoff/stw_walker.toml --only lock,design,bench,mutants,coverage -j 4
}

group_function_top() {
  step top-function signoff run signoff/hagfish_stw.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/hagfish_stw.function
}

group_walker_flow() {
  step walker-place make -j2 walker-ci || return
  group_top_flow &
  step walker-early signoff run signoff/stw_walker.toml --early build/stw_walker/placed.odb &&
  step walker-floorplan python3 scripts/check_floorplan.py stw_walker build/stw_walker/placed.odb build/stw_walker/floorplan.odb &&
  step walker-floorplan-damaged scripts/check_floorplan_fails.sh &&
  step walker-slvt python3 scripts/check_slvt.py stw_walker build/stw_walker/placed.odb &&
  step walker-slvt-raised scripts/check_slvt_fails.sh &&
  step walker-scan scripts/check_scan_shift.sh stw_walker build/stw_walker/placed.odb &&
  step walker-scan-damaged scripts/check_scan_shift_fails.sh
  wait
}

# The top reads the walker's views, made from the placed walker
group_top_flow() {
  step walker-views make -j3 walker-views &&
  step top-synth make top-synth &&
  step top-early signoff run signoff/hagfish_stw.toml --early build/hagfish_stw/synth.v
}

group_quick() {
  step model python3 tests/test_model.py
  step fourstate scripts/check_fourstate.sh
  step register-reset scripts/check_register_reset.sh
  step sources scripts/check_sources_fails.sh
  step eco-equiv scripts/check_eco_equiv_fails.sh
}

expected="model fourstate register-reset sources eco-equiv walker-function top-function walker-place walker-early walker-floorplan walker-floorplan-damaged walker-slvt walker-slvt-raised walker-scan walker-scan-damaged walker-views top-synth top-early"

group_quick &
group_function_walker &
group_function_top &
group_walker_flow &
wait

# Results
passed=0
failed=0
for name in $expected; do
  if [ ! -f "$logs/${name}.status" ]; then
    echo "--- ${name}: FAIL (not run, an earlier step of its group failed)"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds <"$logs/${name}.status"
  verdict=$(grep -E '^SIGNOFF ' "$logs/${name}.log" | tail -n 1)
  if [ "$status" -eq 0 ]; then
    echo "--- ${name}: pass (${seconds} s) ${verdict}"
    passed=$((passed + 1))
  else
    echo "--- ${name}: FAIL (${seconds} s, exit ${status}), last lines of ${logs}/${name}.log:"
    tail -n 30 "$logs/${name}.log"
    failed=$((failed + 1))
  fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
