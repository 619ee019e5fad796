#!/usr/bin/env bash
# The test command of the README. Its steps run in three lanes side by side, each lane in order:
#   function  the sign-off command's function groups on the RTL, on FUNCTION_JOBS cores
#   layout    synthesis, placement, routing and the ECO stage to GDS, the layout tool on THREADS threads
#   checks    documents, models, unit tests, and the checks on the placed and routed design, one at a time
# A step that needs another lane's step waits for it, and fails without running if that step failed.
set -uo pipefail

cd "$(dirname "$0")/.."

FUNCTION_JOBS=${FUNCTION_JOBS:-8}
CI=build/ci
rm -rf "$CI"
mkdir -p "$CI"
results=$CI/results.txt
: > "$results"
ci_start=$SECONDS

# a project check that misses stands in signoff/pending under its own name, with its figure
listed() {
  [ -f signoff/pending ] && grep -qE "^$1[[:space:]]" signoff/pending
}

# one step: its log in build/ci/NAME.log, its verdict in build/ci/NAME.status and in the results
record() {
  local name=$1 verdict=$2 seconds=$3
  echo "$verdict $name $seconds $((SECONDS - ci_start))" >> "$results"
  echo "$verdict" > "$CI/$name.status"
  echo "$verdict $name ($seconds s, at $((SECONDS - ci_start)) s)"
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$CI/$name.log" 2>&1; then
    record "$name" PASS $((SECONDS - start))
  elif listed "$name"; then
    record "$name" OPEN $((SECONDS - start))
  else
    record "$name" FAIL $((SECONDS - start))
  fi
}

# wait for a step of another lane, at most three hours; true only if it passed
passed() {
  local waited=0
  while [ ! -f "$CI/$1.status" ]; do
    if [ "$waited" -ge 10800 ]; then
      echo "no verdict of $1 after $waited s" >&2
      return 1
    fi
    sleep 2
    waited=$((waited + 2))
  done
  [ "$(cat "$CI/$1.status")" = PASS ]
}

# a step that needs others: without them it is not run, and fails
step_after() {
  local needs=$1 name=$2
  shift 2
  local need
  for need in ${needs//,/ }; do
    if ! passed "$need"; then
      echo "not run: $need did not pass" > "$CI/$name.log"
      record "$name" FAIL 0
      return
    fi
  done
  step "$name" "$@"
}

# the verdict of a sign-off run: OPEN and PARTIAL leave only listed items, FAIL and ERROR do not
signoff_cmd() {
  bash -c 'signoff run "$@"; status=$?; exit $status' _ "$@"
}

# function: design, bench, mutants and coverage on the RTL
lane_function() {
  step signoff_function signoff_cmd signoff/boleite_rtu.toml \
    --only lock,design,bench,mutants,coverage -j "$FUNCTION_JOBS" --out build/signoff/ci_function
}

# layout: placed, routed, through the ECO stage, then filled and written to GDS
lane_layout() {
  step flow make place
  step_after flow route make eco build/flow/10_eco_netlist.v
  step_after route final make final build/flow/11_final_netlist.v
}

# checks: what needs no layout first, then the placed design, then the routed design
lane_checks() {
  # the proof's netlist synthesized without fine clock gates
  step synthesis make build/synth_nogate/boleite_rtu.v
  step documents make docs
  step reference_model python3 tests/cases/generate.py --check
  # these lanes, with stand-ins for the tools, must fail when a step fails and when a lane dies
  step ci_refuses bash tests/cases/ci_refuses.sh
  step unit_tests make unit
  step_after flow floorplan_check make check-floorplan
  step_after flow floorplan_check_refuses make check-floorplan-bad
  # the constraints and taps of the placed design, as the sign-off command judges them before routing
  step_after flow signoff_early signoff_cmd signoff/boleite_rtu.toml --early build/flow/7_dplace.def -j 4 \
    --out build/signoff/ci_early
  step_after route routed_slack python3 flow/check_slack.py build/flow/10_route_summary.txt
  step routed_slack_refuses bash -c '! python3 flow/check_slack.py tests/cases/negative_slack_summary.txt'
  step_after route clock_tree python3 flow/check_clocks.py 380 60 build/flow/10_route.log
  step_after route clock_tree_refuses bash -c '! python3 flow/check_clocks.py 250 60 build/flow/10_route.log'
  step_after route eco_case make eco-case
  step_after route eco_plan_refuses make eco-plan-bad
  step_after final slvt_share python3 flow/check_slvt.py build/flow/final.def 32
  step_after final slvt_share_refuses bash -c '! python3 flow/check_slvt.py build/flow/final.def 10'
  # hand-off views, the committed ones against the rebuilt ones, and through a wrapper against the block
  step_after final views make views
  step_after views signoff_views signoff_cmd signoff/boleite_rtu.toml --only rebuilt --out build/signoff/ci_views
  step_after views views_check make views-check
  step_after views views_check_refuses make views-check-bad
  step_after views views_readback_refuses make views-readback-bad
  # the RTL against the routed netlist, through the netlist synthesized without fine clock gates
  step_after final,synthesis equivalence make equivalence
}

lane_function &
function_lane=$!
lane_layout &
layout_lane=$!
lane_checks
wait "$layout_lane" "$function_lane"

# every step that did not pass, with the end of its log
echo
for verdict in OPEN FAIL; do
  while read -r v name seconds at; do
    if [ "$v" = "$verdict" ]; then
      echo "$verdict $name, last lines of $CI/$name.log:"
      tail -25 "$CI/$name.log"
    fi
  done < "$results"
done
if grep -q "^PASS signoff_function " "$results"; then
  cat "$CI/signoff_function.log"
fi

passed_count=$(grep -c "^PASS " "$results")
failed_count=$(grep -c "^FAIL " "$results")
open_items=$(awk '$1 == "OPEN" {print $2}' "$results" | tr '\n' ' ')
# 1 step in the function lane, 3 in the layout lane, 22 in the checks lane
expected=26
steps=$(wc -l < "$results")
if [ "$steps" -ne "$expected" ]; then
  echo "$steps steps gave a verdict, where $expected were expected"
  failed_count=$((failed_count + 1))
fi
if [ -n "$open_items" ]; then
  echo "open and listed in signoff/pending: $open_items"
fi
echo "$passed_count passed, $failed_count failed, in $((SECONDS - ci_start)) s"
if [ "$failed_count" -ne 0 ]; then
  echo "failed: $(awk '$1 == "FAIL" {print $2}' "$results" | tr '\n' ' ')"
  exit 1
fi
