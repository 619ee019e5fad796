set stage_input 7_dplace
source flow/open_corners.tcl

set block [ord::get_db_block]

# clock root at the top of the logic band, in the middle of the north macro row
set row_left {}
set row_right {}
set row_bottom {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > [[$block getCoreArea] yCenter]} {
    lappend row_left [$box xMin]
    lappend row_right [$box xMax]
    lappend row_bottom [$box yMin]
  }
}
set root_x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$row_left] + [tcl::mathfunc::max {*}$row_right]) / 2}]]
set root_y [ord::dbu_to_microns [tcl::mathfunc::min {*}$row_bottom]]
puts [format "clock root at %.3f %.3f" $root_x $root_y]

# regional gates and their enable registers beside the root, the scan mux beside the clk_core pin
set regions {bank0 bank1 mt pend replay}
set row 0
foreach region $regions {
  set y [expr {$root_y - $::env(MACRO_HALO) - 0.54 - 0.27 * $row}]
  place_inst -name u_clock_control.u_gate_$region.u_icg -location [list [expr {$root_x + 0.216}] $y]
  place_inst -name "u_clock_control.enable_${region}_q\$_DFF_P_" -location [list [expr {$root_x - 1.566}] $y]
  incr row
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
place_inst -name u_clock_control.u_core_mux.u_mux \
  -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [[$block getCoreArea] yMin]]]
detailed_placement
set plan_cells [list u_clock_control.u_core_mux.u_mux]
foreach region $regions {
  lappend plan_cells u_clock_control.u_gate_$region.u_icg "u_clock_control.enable_${region}_q\$_DFF_P_"
}
foreach name $plan_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %s" $name [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
}

# The tree builder would put the memories on a macro tree of their own, clocked well apart from their
# registers. Their clock pins leave the network here and are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks]]} {
      lappend macro_clocks $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"

clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_MAX_SKEW) \
  -no_inverters \
  -no_gate_clones
report_cts

# the tree below a net through its buffers: {net driver_x driver_y} of each net that drives a sink itself
proc leaf_nets {net} {
  set found {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } else {
      set direct 1
    }
  }
  if {$direct} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] -> x y
        lappend found [list $net $x $y]
      }
    }
  }
  return $found
}

# Each memory gets a buffer of its own beside its clock pin, fed from the same net as the leaf buffer nearest
# the pin. Hung on the leaf itself, a memory's 25 fF pin and its wire made the leaf 40 to 80 ps late. The own
# buffer is larger than the leaf's, so that the memory is clocked no later than its result registers.
foreach {iterm name} $macro_clocks {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf [leaf_nets [$block findNet $name]] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set driver [[$nearest getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    $iterm connect [[$driver findITerm A] getNet]
    insert_buffer -buffer_cell $::env(CLOCK_MACRO_BUFFER) -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name clock_macro
  } else {
    $iterm connect $nearest
  }
  puts [format "%-36s beside %-30s %6.1f um away" $pin [$nearest getName] [ord::dbu_to_microns $best]]
}
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints

estimate_parasitics -placement
source flow/clock_report.tcl
report_worst_slack -max
report_worst_slack -min

# setup at the slow corner, hold at both, in both modes
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_stage 8_cts
source flow/stage_report.tcl
source flow/clock_report.tcl

write_db $::env(BUILD)/8_cts.odb
