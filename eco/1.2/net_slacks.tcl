# worst setup slack and latest arrival at the driver of every signal net, at the slow corner in functional mode, on the
# routed database of release 1.1
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/11_final.odb
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set out [open $::env(SPARE_SLACKS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      puts $out "[$net getName] [expr {$slack eq "" || $slack > 1e6 ? 1e6 : $slack}] $arrival"
    }
  }
}
close $out
