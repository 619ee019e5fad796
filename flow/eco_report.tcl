if {![info exists eco_report]} {
  set eco_report before
  set stage_input 10_route
  source flow/open_corners.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# each report opens with its own title and closes with a last line, so that a cut-off file is refused
proc eco_report_file {kind scene command} {
  set path $::env(BUILD)/10_eco_${::eco_report}_${kind}_${scene}.rpt
  {*}$command > $path
  set file [open $path]
  set body [read $file]
  close $file
  set file [open $path w]
  puts $file "eco report $kind $scene"
  puts -nonewline $file $body
  puts $file "end of report"
  close $file
}

foreach scene {func_slow func_fast shift_slow shift_fast} {
  eco_report_file setup $scene [list report_checks -path_delay max -scenes $scene \
    -group_path_count 1000000 -format end -digits 2 -no_line_splits]
  eco_report_file hold $scene [list report_checks -path_delay min -scenes $scene \
    -group_path_count 1000000 -format end -digits 2 -no_line_splits]
  eco_report_file limits $scene [list report_check_types -scenes $scene \
    -max_slew -max_capacitance -max_fanout -violators -digits 2 -no_line_splits]
  eco_report_file paths $scene [list report_checks -path_delay max -scenes $scene -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1 -format full -digits 2 -no_line_splits]
}
