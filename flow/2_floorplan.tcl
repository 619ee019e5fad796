set stage_input 1_synth
source flow/open.tcl

# cell and macro area of the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

# every flop grows into its scan twin
set db [ord::get_db]
set plain [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_growth [expr {[ord::dbu_to_microns [expr {[$scan getWidth] - [$plain getWidth]}]] * [ord::dbu_to_microns [$plain getHeight]]}]
set scan_area [expr {$cell_area + $flops * $scan_growth}]
set final_cell_area [expr {$scan_area * (1 + $::env(CELL_GROWTH))}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($final_cell_area + $macro_area) / $utilization}]
set aspect $::env(ASPECT_RATIO)

# core and die on the row and site grid, the die at the aspect ratio
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]
set margin_y $::env(CORE_MARGIN)
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {0.008 * round($die_height * $aspect / 0.008)}]
set margin_x [expr {$site_width * floor(($die_width - $core_width) / 2.0 / $site_width)}]

puts "core size derivation"
puts [format "  cell area of the netlist      %10.1f um2" $cell_area]
puts [format "  %6d flops to scan flops     %10.1f um2" $flops [expr {$flops * $scan_growth}]]
puts [format "  tree, repair and taps (%.0f%%)   %10.1f um2" [expr {100 * $::env(CELL_GROWTH)}] [expr {$final_cell_area - $scan_area}]]
puts [format "  macros                        %10.1f um2" $macro_area]
puts [format "  core at %.0f%% utilization      %10.1f um2" $::env(CORE_UTILIZATION) $core_area]
puts [format "  core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, width over height %.4f" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD)/2_floorplan_init.odb
write_def $::env(BUILD)/2_floorplan_init.def
