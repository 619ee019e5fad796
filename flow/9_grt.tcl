set stage_input 8_cts
source flow/open_corners.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(BUILD)/9_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes, which are then updated where cells moved or came in
# the weak delay cells of the first hold repair can drive the three fifo memories' shared address pins
# the test pins' case analysis is lifted for design repair, as at placement, also after the hold buffers
proc repair_design_with_test_pins {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  repair_design
  read_mode_constraints
}
global_route -start_incremental
repair_design_with_test_pins
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
repair_design_with_test_pins
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/9_grt_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report_stage 9_grt
source flow/stage_report.tcl
source flow/clock_report.tcl

write_db $::env(BUILD)/9_grt.odb
