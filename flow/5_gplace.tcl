set stage_input 4_scan
source flow/open.tcl

global_placement -timing_driven \
  -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/spares.tcl

write_db $::env(BUILD)/5_gplace.odb
