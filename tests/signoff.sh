#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
open_items=()
mkdir -p build/signoff_checks

# a project check that misses stands in signoff/pending under its own name, with its figure
listed() {
  [ -f signoff/pending ] && grep -qE "^$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  local log=build/signoff_checks/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  elif listed "$name"; then
    open_items+=("$name")
    echo "OPEN $name ($((SECONDS - start)) s), listed in signoff/pending, last lines of $log:"
    tail -10 "$log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
}

# the layout to GDS, and its netlist and views
step layout make final netlist views
# the constraints and taps of the placed design, as the sign-off command judges them before routing
step signoff_early bash -c 'signoff run signoff/boleite_rtu.toml --early build/flow/7_dplace.def -j 4 --out build/signoff/early'
# the layout rebuilds: its hand-off files equal the committed manifest
step views_verify make views-verify

# the sign-off command on the routed design, both modes, every corner
# SIGNOFF_ARGS adds options such as --release or --record
step signoff bash -c 'signoff run signoff/boleite_rtu.toml -j 4 ${SIGNOFF_ARGS:-} | tee build/signoff_checks/signoff_report.txt; exit ${PIPESTATUS[0]}'

# targets that the command does not measure
step clock_corners make clock-corners
step clock_corners_refuses make clock-corners-bad
step slvt_share python3 flow/check_slvt.py build/flow/final.def 32
step slvt_share_refuses bash -c '! python3 flow/check_slvt.py build/flow/final.def 10'
step outline make check-outline
step outline_refuses make check-outline-bad
step scan_shift make scan-shift
step scan_shift_refuses make scan-shift-bad scan-lengths-bad
step reset_check make reset-check reset-check-netlist
step reset_check_refuses make reset-check-bad
step idle_power make idle-power
step idle_power_refuses make idle-power-bad
# the proof of the routed netlist, which CI runs too, and its refusal case
step equivalence make equivalence
step equivalence_refuses make equivalence-bad

if [ "${#open_items[@]}" -ne 0 ]; then
  echo "open and listed in signoff/pending: ${open_items[*]}"
fi
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
