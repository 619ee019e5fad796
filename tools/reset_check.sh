#!/usr/bin/env bash
# usage: tools/reset_check.sh INPUT BUILD_DIR
# INPUT ending in .f is a file list of the RTL and its models, anything else a netlist.
set -uo pipefail

cd "$(dirname "$0")/.."

input=${1:?input file list or netlist}
dir=${2:?build folder}
POPPY=${POPPY:-poppy}
RESET_THREADS=${RESET_THREADS:-4}
RESET_TIMEOUT=${RESET_TIMEOUT:-1800}
bench=tests/reset/reset_tb.sv

fail() {
  echo "RESET CHECK FAIL: $*"
  exit 1
}

command -v "$POPPY" > /dev/null || fail "simulator $POPPY not found"
[ -f "$input" ] || fail "$input not found"
[ -f "$bench" ] || fail "$bench not found"
mkdir -p "$dir" || fail "cannot make $dir"
log=$dir/reset.log

# sources
if [[ $input == *.f ]]; then
  while read -r file; do
    [ -z "$file" ] || [ -f "$file" ] || fail "$file in $input not found"
  done < "$input"
  sources=(-f "$input")
  timing=()
else
  stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  [ -n "${FLOW_HOME:-}" ] && [ -d "$stdcell" ] || fail "no cell models, FLOW_HOME is '${FLOW_HOME:-}'"
  models=(sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/fakeregfile_32x46.v sim/ICGx2_ASAP7_75t_SL.v)
  for file in "${models[@]}"; do
    [ -f "$file" ] || fail "$file not found"
  done
  python3 tests/reset/cell_models.py "$stdcell" "$dir/cells.v" --keep "${models[@]}" \
    || fail "cell models not written"
  sources=("$input" "$dir/cells.v" "${models[@]}")
  timing=(-nospecify)
fi

# run
echo "$POPPY sim ${sources[*]} $bench --top reset_tb ${timing[*]} > $log"
start=$SECONDS
timeout "$RESET_TIMEOUT" "$POPPY" sim "${sources[@]}" "$bench" --top reset_tb --seed 1 \
  --timescale 1ns/1ps --threads "$RESET_THREADS" --build-threads "$RESET_THREADS" "${timing[@]}" \
  > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))

# verdict
grep -E '(PASS|FAIL)$|^resets released|^RESET CHECK' "$log"
echo "simulator exit $status after $elapsed s, log in $log"
[ $status -ne 124 ] || fail "time-out after $RESET_TIMEOUT s"
[ $status -eq 0 ] || { grep -vE '(PASS|FAIL)$|^resets released|^RESET CHECK' "$log" | tail -20; fail "simulator exit $status"; }
[ "$(grep -c '^RESET CHECK PASS$' "$log")" -eq 1 ] || fail "no pass line, the run ended early"
! grep -qE 'FAIL$|^RESET CHECK FAIL' "$log" || fail "failed lines in $log"
[ "$(grep -cE ' known from core cycle [0-9]+ +PASS$' "$log")" -eq 8 ] || fail "not every output reported"
exit 0
