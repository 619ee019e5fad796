# one corner a session, so that each timing view holds its own delays
set corner $::env(VIEW_CORNER)
set libs [dict get {SS SYNTH_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/11_final.odb

set views $::env(VIEWS)
set name $::env(DESIGN)_$corner

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$name.spef
# the timer sees no extracted wires until the file is read back
read_spef $views/$name.spef

# timing view, from the functional constraints without port drivers and loads
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name $name $views/$name.lib

# abstract and netlist once
if {$corner eq "SS"} {
  write_abstract_lef $views/$::env(DESIGN).lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$::env(DESIGN).v
}
