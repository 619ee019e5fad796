foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

if {[info exists stage_input]} {
  read_db $::env(BUILD)/$stage_input.odb
}

if {[info exists stage_input] && ![info exists without_constraints]} {
  read_sdc $::env(SYNTH_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}
