#!/usr/bin/env bash
set -euo pipefail

routed=${1:-}
gated_dir=$SYNTH_DIR
ungated_dir=${SYNTH_NOGATE_DIR:-${SYNTH_DIR}_nogate}
jobs=${EQUIVALENCE_JOBS:-rtl gating layout}
threads=${THREADS:-4}
work=$(readlink -f "${EQUIVALENCE_WORK:-build/equivalence}")
rm -rf "$work"

liberty=$(printf "'%s', " $SYNTH_LIBS $MACRO_LIBS)
libs=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done

# job file, common keys first
job() {
  local name=$1 budget=$2
  mkdir -p "$work/$name/in"
  {
    cat <<JOB
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
clock: [clk_core, clk_fab, scan_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB
    cat
  } > "$work/$name/job.yaml"
}

# the scan outputs exist only in the netlists, so the copies drop them as the reference does
netlist_copy() {
  python3 tools/drop_port.py scan_out "$1" "$2"
}

# the RTL goes against the netlist without fine clock gates, because the stages that guide that job end
# before synthesis puts the gates in. The gates are proved apart, with registers paired by name.
for name in $jobs; do
  case $name in
    rtl)
      job rtl "${EQUIVALENCE_BUDGET:-900}" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/ungated.v', 'in/reference.v.boxes']
mode: replace
golden_x: dont_care
coarse_cells: true
reset: {rst_core_n: 0, rst_fab_n: 0}
reset_cycles: 8
hints: ['in/hints']
JOB
      gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out --threads "$threads" \
        -o "$work/rtl/in/reference.v" --findings "$work/rtl/findings.txt" $RTL_FILES
      netlist_copy "$ungated_dir/$DESIGN.v" "$work/rtl/in/ungated.v"
      cp -rL "$ungated_dir/hints" "$work/rtl/in/hints"
      ;;

    gating)
      job gating 600 <<JOB
input_paths:
  - ['in/ungated.v']
  - ['in/gated.v']
registers: paired
clock_gates: as_enables
JOB
      netlist_copy "$ungated_dir/$DESIGN.v" "$work/gating/in/ungated.v"
      netlist_copy "$gated_dir/$DESIGN.v" "$work/gating/in/gated.v"
      ;;

    layout)
      if [ -z "$routed" ]; then
        echo "the layout job needs the routed netlist" >&2
        exit 1
      fi
      job layout 600 <<JOB
input_paths:
  - ['in/gated.v']
  - ['in/routed.v']
registers: paired
JOB
      netlist_copy "$gated_dir/$DESIGN.v" "$work/layout/in/gated.v"
      netlist_copy "$routed" "$work/layout/in/routed.v"
      ;;

    *)
      echo "unknown equivalence job $name" >&2
      exit 1
      ;;
  esac
done

# only EQUIVALENT with exit 0 passes, and no answer, a refused input, a crash or a run that outlives its
# budget by five minutes fails as a difference does
failed=0
for name in $jobs; do
  budget=$(sed -n 's/^budget_wall_s: //p' "$work/$name/job.yaml")
  start=$SECONDS
  status=0
  (cd "$work/$name" && timeout $((budget + 300)) eqcheck --config job.yaml) || status=$?
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    "$work/$name/report.json" 2>/dev/null || echo "NO-REPORT")
  if [ "$status" -eq 124 ]; then
    verdict=TIMED-OUT
  fi
  if [ "$status" -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
    failed=1
  fi
  printf '%-8s %-16s exit %-3s %5d s\n' "$name" "$verdict" "$status" $((SECONDS - start)) >> "$work/summary.txt"
done

cat "$work/summary.txt"
if [ "$failed" -ne 0 ]; then
  echo "equivalence not proved"
  exit 1
fi
echo "equivalence proved"
