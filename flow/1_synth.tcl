source flow/open.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)

read_sdc $::env(SYNTH_SDC)
check_setup
report_design_area

write_db $::env(BUILD)/1_synth.odb
