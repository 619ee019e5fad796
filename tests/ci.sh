#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
open_items=()
mkdir -p build/ci

# a project check that misses stands in signoff/pending under its own name, with its figure
listed() {
  [ -f signoff/pending ] && grep -qE "^$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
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

# verdict of a sign-off run: OPEN and PARTIAL leave only listed items, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@"; status=$?; exit $status' _ "$@"
}

# specification and models
step documents make docs
step reference_model python3 tests/cases/generate.py --check
step unit_tests make unit
step spare_unit_tests make spare-unit

# function: design, bench, mutants and coverage on the RTL of release 1.2 (the released RTL with the
# patches of 1.1 and 1.2), in the background while the layout steps run; the RTL of 1.0 and of 1.1 is
# frozen and its function run is not repeated here
step spare_design make spare-design
signoff run signoff/read_only_error.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_function \
  > build/ci/signoff_function.run.log 2>&1 &
function_run=$!
function_start=$SECONDS

# flow at full size, as far as it goes
step flow make place
step floorplan_check make check-floorplan
step floorplan_check_refuses make check-floorplan-bad
signoff_step signoff_early signoff/boleite_rtu.toml --early build/flow/7_dplace.def -j 4

# clock tree, routing and GDS
step route make final
step routed_slack python3 flow/check_slack.py build/flow/10_route_summary.txt
step routed_slack_refuses bash -c '! python3 flow/check_slack.py tests/cases/negative_slack_summary.txt'
step clock_tree python3 flow/check_clocks.py 380 60 build/flow/10_route.log
step clock_tree_refuses bash -c '! python3 flow/check_clocks.py 250 60 build/flow/10_route.log'
step eco_case make eco-case
step eco_plan_refuses make eco-plan-bad
step slvt_share python3 flow/check_slvt.py build/flow/final.def 32
step slvt_share_refuses bash -c '! python3 flow/check_slvt.py build/flow/final.def 10'
# hand-off views, the committed ones against the rebuilt ones, and through a wrapper against the block
step views make views
signoff_step signoff_views signoff/boleite_rtu.toml --only rebuilt --out build/signoff/ci_views
step views_check make views-check
step views_check_refuses make views-check-bad
step views_readback_refuses make views-readback-bad
# the RTL against the routed netlist, through the netlist synthesized without fine clock gates; the
# refusal cases of this proof and of the ECO of 1.1 run in make signoff
step equivalence make equivalence
# release 1.1: the ECO on the routed layout to its final database, and its except list against the cells
# that it swept
step eco_layout make eco-final eco-netlist
step eco_except make eco-except
# release 1.2: the metal-only ECO on the layout of 1.1 through detailed routing, and its proof against the
# patched RTL
step spare_equivalence make spare-equivalence

wait "$function_run"
function_status=$?
echo "function run of 1.2 ended after $((SECONDS - function_start)) s, beside the layout steps"
step signoff_function bash -c 'cat build/ci/signoff_function.run.log; exit "$1"' _ "$function_status"

if [ "${#open_items[@]}" -ne 0 ]; then
  echo "open and listed in signoff/pending: ${open_items[*]}"
fi
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
