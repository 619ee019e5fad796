#!/usr/bin/env bash
set -euo pipefail

# Proves the routed netlist equal to the RTL in functional mode, scan and test mode held off, in two jobs:
# the RTL against the synthesized netlist with the synthesis hints, then the synthesized netlist against the
# routed one register by register, since layout keeps every register and clock gate under its name.
netlist=$1
work=$(readlink -f build)/equivalence
rm -rf "$work"
mkdir -p "$work/synthesis/in" "$work/layout/in"

libs=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
liberty=$(printf "'%s', " $SYNTH_LIBS $MACRO_LIBS)

# the scan outputs exist only in the netlists, so the copies drop them as the reference does
gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out --threads "${THREADS:-4}" \
  -o "$work/synthesis/in/reference.v" --findings "$work/findings.txt" $RTL_FILES
python3 tools/drop_port.py scan_out "$SYNTH_DIR/$DESIGN.v" "$work/synthesis/in/netlist.v"
cp "$work/synthesis/in/netlist.v" "$work/layout/in/synthesized.v"
python3 tools/drop_port.py scan_out "$netlist" "$work/layout/in/routed.v"
cp -r "$SYNTH_DIR/hints" "$work/synthesis/in/hints"

cat > "$work/synthesis/job.yaml" <<JOB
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
budget_wall_s: ${EQUIVALENCE_BUDGET:-1800}
report_json: report.json
log_file: eqcheck.log
JOB

cat > "$work/layout/job.yaml" <<JOB
input_paths:
  - ['in/synthesized.v']
  - ['in/routed.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
registers: paired
clock: [clk_core, clk_fab, scan_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work/layout"
eqcheck --config job.yaml
cd "$work/synthesis"
eqcheck --config job.yaml
