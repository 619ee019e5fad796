# hand-off views of the routed design: one corner a session, so that each timing view holds its own delays
set corner $::env(VIEW_CORNER)
set libs [dict get {SS SYNTH_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/11_final.odb

set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set views $::env(BUILD)/views
file mkdir $views
write_spef $views/$::env(DESIGN)_$corner.spef
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

# the abstract and the constraints once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef $views/$::env(DESIGN).lef
  write_sdc $views/$::env(DESIGN)_func.sdc
}
