# the filler cells and supplies of release 1.1 stay as they are, so no fill and no new connection
set stage_input 3_spliced
source flow/open_corners.tcl
check_placement -verbose

write_db $::env(BUILD)/11_final.odb
write_def $::env(BUILD)/final.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report_stage 11_final
source flow/stage_report.tcl
source flow/clock_report.tcl
