set stage_input 9_grt
source flow/open_corners.tcl

set drc_report $::env(BUILD)/10_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTER_ITERATIONS) \
  -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set text [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $text]]
  close $text
}
puts "router violations: $violations"
if {$violations} {
  error "detailed routing left $violations violations, listed in $drc_report"
}

# the database is written before extraction, which drops the router's patches
write_db $::env(BUILD)/10_route.odb

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report_stage 10_route
source flow/stage_report.tcl
source flow/clock_report.tcl
