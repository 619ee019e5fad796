set stage_input 6_stitch
source flow/open.tcl

# a buffer at every port, so that the outside load and drive meet one cell and not the logic behind it
buffer_ports -inputs -outputs
# buffer_ports passes over inputs under case analysis, which the test pins are in both modes
# and repair would take a plain buffer out again
foreach port {test_mode scan_en} {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -buffer_name ${port}_port -net_name ${port}_port]
  set_dont_touch $buffer
}
# Repair passes over nets that case analysis holds, and the test pins are held in both modes, so their
# fanout to every scan flop and clock gate kept its slew. Their case analysis is lifted while repair runs.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# setup repair before the tree, so that weak cells on long wires to the macros are sized up while there is room
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# slack by path group, worst paths in full
set endpoints $::env(BUILD)/7_dplace_endpoints.rpt
report_checks -path_delay max -group_path_count 1000000 -format end > $endpoints
set group ""
set worst {}
set total {}
set file [open $endpoints]
while {[gets $file line] >= 0} {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    dict set worst $group 1e9
    dict set total $group 0.0
  } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
    dict set worst $group [expr {min([dict get $worst $group], $slack)}]
    dict set total $group [expr {[dict get $total $group] + min(0.0, $slack)}]
  }
}
close $file
dict for {group slack} $worst {
  puts [format "path group %-10s  wns %8.1f ps  tns %10.1f ps" $group $slack [dict get $total $group]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(BUILD)/7_dplace_paths.rpt

write_db $::env(BUILD)/7_dplace.odb
write_def $::env(BUILD)/7_dplace.def
