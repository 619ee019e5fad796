# arrival of each net that the cone reads, and required time at each register input that it drives,
# at the slow corner in functional mode, on the routed database of release 1.1
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/11_final.odb
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set out [open $::env(SPARE_TIMES) w]
set listing [open $::env(SPARE_PORTS)]
while {[gets $listing line] >= 0} {
  set kind [lindex $line 0]
  if {$kind eq "leaf"} {
    set pin [get_pins "[lindex $line 3]/[lindex $line 4]"]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $out "[lindex $line 1] arrival $arrival"
  } elseif {$kind eq "target"} {
    set pin [get_pins "[lindex $line 2]/[lindex $line 3]"]
    set slack [get_property $pin slack_max]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $out "[lindex $line 1] required [expr {$arrival + $slack}]"
  }
}
close $listing
close $out
