# both modes at the slow and the fast corner, so that repair sees shift hold as well as functional timing
foreach lib [concat $::env(SYNTH_LIBS) $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
# the macros have one view, so both corners read it
set slow_libs [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)]
set fast_libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}

read_db $::env(BUILD)/$stage_input.odb

# behind the tree the port budgets follow the registers' mean clock arrival
set ::clock_tree_built [expr {$stage_input ne "7_dplace"}]
# repair works on every scene, while reports and queries that name no scene take the functional mode
proc read_mode_constraints {} {
  read_sdc -mode func $::env(SYNTH_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode func
}
read_mode_constraints
set clock_scene func_slow
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
