set stage_input 10_route
source flow/open_corners.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# hold buffers nearest to a miss, in RVT or LVT
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match hold* $name] && [regexp {^HB.*_(R|L)$} [[$inst getMaster] getName]]} {
    lappend candidates [list [get_property [get_pins $name/A] slack_min] $inst]
  }
}
set candidates [lrange [lsort -real -index 0 $candidates] 0 39]

# The hold buffer and the buffer that drives it go to SLVT, which keeps their footprint and wires. The
# pair that leaves the worst slack is kept, since one buffer alone leaves every endpoint above 0.
proc swap_to_slvt {cells} {
  set swapped {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regsub {_(R|L)$} $master _SL faster]} {
      replace_cell [$inst getName] $faster
      lappend swapped [$inst getName] $master
    }
  }
  return $swapped
}

set worst {}
foreach candidate $candidates {
  lassign $candidate slack inst
  set cells [list $inst]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(HB|BUF)} [[[$driver getInst] getMaster] getName]]} {
    lappend cells [$driver getInst]
  }
  set swapped [swap_to_slvt $cells]
  set after [get_property [get_pins [$inst getName]/A] slack_min]
  if {$worst eq "" || $after < [lindex $worst 0]} {
    set worst [list $after $slack $cells]
  }
  foreach {name master} $swapped {
    replace_cell $name $master
  }
}

lassign $worst after before cells
if {$after >= 0} {
  error "no hold buffer pair leaves a hold miss (best [format %.2f $after] ps)"
}
set swapped [swap_to_slvt $cells]
set endpoint [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins [[lindex $cells 0] getName]/Y]] -filter "direction == input"]]
puts [format "planted: %s swapped to SLVT, hold at %s from %.2f to %.2f ps" $swapped $endpoint $before $after]

write_db $::env(BUILD)/10_route.odb
