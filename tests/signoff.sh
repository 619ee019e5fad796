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

# release: 1.2 (default), the metal-only ECO on the layout of 1.1, 1.1, the ECO on the layout of 1.0, or 1.0 alone
release=${1:-1.2}

# the layout of release 1.0 to GDS, and its netlist and views
step layout make final netlist views
# the constraints and taps of the placed design of 1.0, as the sign-off command judges them before routing
step signoff_early bash -c 'signoff run signoff/boleite_rtu.toml --early build/flow/7_dplace.def -j 4 --out build/signoff/early'

if [ "$release" = "1.0" ]; then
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
elif [ "$release" = "1.1" ]; then
  # release 1.0 still rebuilds: its hand-off files equal its manifest
  step views_verify_1.0 make views-verify
  # the ECO on that layout to GDS, its views, and its except list against the cells it swept
  step eco_layout make eco-final eco-netlist eco-views eco-except eco-design
  step eco_views_verify make eco-views-verify

  # the sign-off command on the ECO's configuration, both modes, every corner
  step signoff bash -c 'signoff run signoff/tx_parity_count.toml -j 4 ${SIGNOFF_ARGS:-} | tee build/signoff_checks/signoff_report.txt; exit ${PIPESTATUS[0]}'

  # targets that the command does not measure, on the ECO's database
  step clocks_outline_slvt make eco-checks
  step clocks_outline_slvt_refuse make eco-checks-bad
  step scan_shift make eco-scan-shift
  step reset_check make eco-reset-check
  step reset_check_refuses make reset-check-bad
  step idle_power make eco-idle-power
elif [ "$release" = "1.2" ]; then
  # releases 1.0 and 1.1 still rebuild: their hand-off files equal their manifests
  step views_verify_1.0 make views-verify
  step eco_layout make eco-final eco-netlist eco-views eco-except
  step eco_views_verify make eco-views-verify
  # the metal-only ECO on the layout of 1.1 to GDS, and its views
  step spare_layout make spare-final spare-netlist spare-views spare-design
  step spare_views_verify make spare-views-verify

  # the sign-off command on the configuration of 1.2, both modes, every corner
  step signoff bash -c 'signoff run signoff/read_only_error.toml -j 4 ${SIGNOFF_ARGS:-} | tee build/signoff_checks/signoff_report.txt; exit ${PIPESTATUS[0]}'

  # targets that the command does not measure, on the database of 1.2
  step clocks_outline_slvt make spare-checks
  step clocks_outline_slvt_refuse make spare-checks-bad
  step scan_shift make spare-scan-shift
  step reset_check make spare-reset-check
  step reset_check_refuses make reset-check-bad
  step idle_power make spare-idle-power
  # the mask list and the spare inventory rebuilt equal to the committed ones, and the comparison
  # refusing 1.0 against 1.1, whose base layers differ
  step masks bash -c 'make spare-masks && git diff --exit-code doc/masks_1.2.txt'
  step masks_refuse make spare-masks-bad
  step spare_inventory bash -c 'make spare-inventory && git diff --exit-code doc/spares_1.2.txt'
  # the proofs of each release and their refusal cases; CI runs only the proof of 1.2
  step equivalence make spare-equivalence
  step equivalence_refuses make spare-equivalence-bad
  step equivalence_1.1 make eco-equivalence
  step equivalence_1.1_refuses make eco-equivalence-bad
  step equivalence_1.0_refuses make equivalence-bad
else
  echo "unknown release $release (1.0, 1.1 or 1.2)"
  exit 2
fi

if [ "${#open_items[@]}" -ne 0 ]; then
  echo "open and listed in signoff/pending: ${open_items[*]}"
fi
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
