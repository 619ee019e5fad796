# slack by path group from an endpoint report: {group {worst total}}
proc group_slacks {file} {
  set slacks {}
  set group ""
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
      dict set slacks $group [list 1e9 0.0]
    } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
      lassign [dict get $slacks $group] worst total
      dict set slacks $group [list [expr {min($worst, $slack)}] [expr {$total + min(0.0, $slack)}]]
    }
  }
  close $text
  return $slacks
}

set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary {}
lappend summary "$report_stage: $cells cells, [format %.1f $area] um2 of standard cells, taps and fill left out"
foreach scene {func_slow shift_slow} {
  set setup_endpoints $::env(BUILD)/${report_stage}_setup_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 1000000 -format end > $setup_endpoints
  dict for {group slacks} [group_slacks $setup_endpoints] {
    lappend summary [format "setup at %-10s %-10s  wns %8.1f ps  tns %10.1f ps" $scene $group {*}$slacks]
  }
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set hold_endpoints $::env(BUILD)/${report_stage}_hold_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1000000 -format end > $hold_endpoints
  dict for {group slacks} [group_slacks $hold_endpoints] {
    lappend summary [format "hold at %-10s  %-10s  wns %8.1f ps  tns %10.1f ps" $scene $group {*}$slacks]
  }
}
foreach line $summary {
  puts $line
}
set summary_file [open $::env(BUILD)/${report_stage}_summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file

report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(BUILD)/${report_stage}_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(BUILD)/${report_stage}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/${report_stage}_limits.rpt
