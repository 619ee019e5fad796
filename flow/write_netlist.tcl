set stage_input 7_dplace
set without_constraints 1
source flow/open.tcl

write_verilog $::env(BUILD)/7_dplace_netlist.v
