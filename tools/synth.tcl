set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# rvt first, since the first library gives units and the flops' flavour
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# sign-off's structural check pairs registers by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the regional gates are instantiated and must stay even where their enable looks constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# fine gates on the register enables, so that registers that hold are not clocked
# CLOCK_GATING=off leaves them out for the equivalence check, which proves the gates in a job of their own
if {![info exists ::env(CLOCK_GATING)] || $::env(CLOCK_GATING) ne "off"} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) \
    -except $::env(CLOCK_GATE_EXCEPT)
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/$::env(DESIGN).v
write_hints $out_dir/hints
