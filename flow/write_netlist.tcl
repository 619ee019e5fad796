set stage_input $::env(NETLIST_STAGE)
set without_constraints 1
source flow/open.tcl

# fill and tap cells have no function and no ports
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(BUILD)/$::env(NETLIST_STAGE)_netlist.v
