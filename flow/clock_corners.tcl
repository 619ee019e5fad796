# one corner a session, so that no corner's delays leak into another's table
set corner $::env(CLOCK_CORNER)
set libs [dict get {SS SYNTH_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set stage_input 11_final
read_db $::env(BUILD)/$stage_input.odb

set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set clock_corner $corner
source flow/clock_report.tcl
