#!/usr/bin/env bash
set -euo pipefail

# proves the placed netlist equal to the RTL in functional mode, scan held off
netlist=$1
work=$(readlink -f build)/equivalence
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done

gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out --threads "${THREADS:-4}" \
  -o "$work/in/reference.v" --findings "$work/findings.txt" $RTL_FILES

# the scan outputs exist only in the netlist, so the copy drops them as the reference does
python3 tools/drop_port.py scan_out "$netlist" "$work/in/netlist.v"
cp -r "$SYNTH_DIR/hints" "$work/in/hints"

liberty=$(printf "'%s', " $SYNTH_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_core, clk_fab, scan_clk]
constants: {scan_en: 0, test_mode: 0}
reset: {rst_core_n: 0, rst_fab_n: 0}
reset_cycles: 8
hints: ['in/hints']
clock_gates: as_enables
control_rule: off
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
