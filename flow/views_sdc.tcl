# constraints of one mode resolved from the final database at the slow corner
set mode $::env(VIEW_MODE)
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/11_final.odb

set views $::env(VIEWS)
read_spef $views/$::env(DESIGN)_SS.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "views_sdc: $mode setup [format %.3f $setup] hold [format %.3f $hold] ps"

if {$::env(VIEW_SDC_STEP) eq "write"} {
  write_sdc $views/$::env(DESIGN)_$mode.sdc
  set record [open $::env(VIEW_SLACK) w]
  puts $record "$setup $hold"
  close $record
} else {
  set record [open $::env(VIEW_SLACK)]
  lassign [read $record] original_setup original_hold
  close $record
  # the file holds four decimals of a picosecond
  if {abs($setup - $original_setup) > 0.01 || abs($hold - $original_hold) > 0.01} {
    puts "views_sdc: MISS $mode: the written constraints give setup $setup and hold $hold ps, the originals $original_setup and $original_hold"
    exit 1
  }
  puts "views_sdc: $mode reads back with the original's worst slack"
}
