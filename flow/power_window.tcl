# power of one activity window of the routed design, at the typical corner
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/11_final.odb

set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# the dump holds the nets of the netlist, so each net's signal is given to its pins
read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)
report_power
report_power -format json > $::env(POWER_REPORT)
