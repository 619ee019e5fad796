set stage_input 1_synth
source flow/open.tcl

# the outline fixed at RTL freeze, with the die at the aspect ratio around the core
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_y $::env(CORE_MARGIN)
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {0.008 * round($die_height * $::env(ASPECT_RATIO) / 0.008)}]
set site_width 0.054
set margin_x [expr {$site_width * floor(($die_width - $core_width) / 2.0 / $site_width)}]
puts [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2), width over height %.4f" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD)/2_floorplan_init.odb
write_def $::env(BUILD)/2_floorplan_init.def
