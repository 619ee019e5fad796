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

# Scan chains were stitched by location before the tree existed, so about 8,000 neighbours in a chain sat on
# different leaves of the tree, and their skew cost some 2,500 hold buffers on the scan inputs in shift mode.
# Each chain is now reordered so that the flops of one leaf follow each other, from the leaf nearest the
# scan input on to the nearest next one. The chains keep their flops and lengths, and none ends on a
# synchronizer's first stage.
# Placement repair may have buffered a scan connection, so the chain is traced through buffers and
# inverters, the flops are wired to each other directly, and those left without a load are removed.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the first driver that is not a buffer, the net it drives, and the buffers passed
proc driver_through_buffers {net} {
  set buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return [list $driver $net $buffers]
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}

set successor [dict create]
set heads [dict create]
set scan_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  lassign [driver_through_buffers $si_net] driver source_net buffers
  if {$driver eq ""} {
    dict set heads [$source_net getName] [list $inst $si_net]
  } elseif {[string match SDFH* [[$driver getMaster] getName]]} {
    dict set successor [$driver getName] $inst
    foreach buffer $buffers {
      dict set scan_buffers [$buffer getName] 1
    }
  }
}

set reordered 0
for {set index 0} {$index < $::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_FAB)} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  lassign [driver_through_buffers [$port getNet]] tail tail_net out_buffers
  if {![dict exists $heads "scan_in\[$index\]"] || $tail eq ""} {
    error "chain $index has no flop at scan_in or scan_out"
  }
  lassign [dict get $heads "scan_in\[$index\]"] head head_si_net
  set walk [list $head]
  while {[dict exists $successor [[lindex $walk end] getName]]} {
    lappend walk [dict get $successor [[lindex $walk end] getName]]
  }
  if {[lindex $walk end] ne $tail} {
    error "chain $index does not end on scan_out\[$index\]"
  }

  # leaves in the order of the nearest next one, and the flops of a leaf as a nearest-neighbour path
  set leaf_flops [dict create]
  foreach flop $walk {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend leaf_flops [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
  }
  set box [$head getBBox]
  set here_x [$box xMin]
  set here_y [$box yMin]
  set order {}
  while {[dict size $leaf_flops]} {
    set best 1e18
    dict for {leaf items} $leaf_flops {
      foreach item $items {
        set distance [expr {abs([lindex $item 1] - $here_x) + abs([lindex $item 2] - $here_y)}]
        if {$distance < $best} {
          set best $distance
          set next_leaf $leaf
        }
      }
    }
    set items [dict get $leaf_flops $next_leaf]
    dict unset leaf_flops $next_leaf
    while {[llength $items]} {
      set best 1e18
      set pick 0
      set position 0
      foreach item $items {
        set distance [expr {abs([lindex $item 1] - $here_x) + abs([lindex $item 2] - $here_y)}]
        if {$distance < $best} {
          set best $distance
          set pick $position
        }
        incr position
      }
      lassign [lindex $items $pick] flop here_x here_y
      lappend order $flop
      set items [lreplace $items $pick $pick]
    }
  }
  set last [llength $order]
  while {[incr last -1] >= 0 && [string match *sync.stage0_q* [[lindex $order $last] getName]]} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous $head_si_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # only the port's own buffer moves, since the buffers behind it can also drive logic
  if {[llength $out_buffers]} {
    set port_buffer [lindex $out_buffers 0]
    if {[llength [[[$port_buffer findITerm Y] getNet] getITerms]] != 1} {
      error "chain $index: [$port_buffer getName] drives more than scan_out\[$index\]"
    }
    [$port_buffer findITerm A] connect $previous
    foreach buffer [lrange $out_buffers 1 end] {
      dict set scan_buffers [$buffer getName] 1
    }
  } else {
    $port connect $previous
  }
  if {[lindex [driver_through_buffers [$port getNet]] 0] ne [lindex $order end]} {
    error "chain $index lost its scan_out connection"
  }
  puts [format "chain %2d  %5d flops" $index [llength $order]]
  incr reordered [llength $order]
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [dict keys $scan_buffers] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      dict unset scan_buffers $name
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "scan flops reordered by clock leaf: $reordered, buffers left without a load removed: $removed"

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
