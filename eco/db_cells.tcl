set stage_input $::env(ECO_START)
set without_constraints 1
source flow/open.tcl

set out [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
