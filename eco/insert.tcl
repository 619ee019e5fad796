set stage_input 0_start
set without_constraints 1
source flow/open.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]

# the routing state of the released layout, against which the changed nets are routed again
global_route -start_incremental

# the place of every start cell, to show after each step of the ECO that none has moved
set start_places {}
foreach cell [$block getInsts] {
  dict set start_places [$cell getName] [$cell getLocation]
}
proc report_moved {step} {
  set moved {}
  dict for {name place} $::start_places {
    set cell [$::block findInst $name]
    if {$cell ne "NULL" && [$cell getLocation] ne $place} {
      lappend moved "$name [$cell getLocation] (was $place)"
    }
  }
  puts "eco: after $step, [llength $moved] start cells moved"
  foreach line [lrange $moved 0 19] {
    puts "  moved: $line"
  }
  return [llength $moved]
}

# cells, registers and connections from the plan of the cone script
set new_cells {}
set new_registers {}
set clock_groups {}
set changed_registers {}
set released_names {}

proc eco_cell {name master} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend ::new_cells $cell
}

proc eco_register {name master group} {
  eco_cell $name $master
  lappend ::new_registers [list [lindex $::new_cells end] $group]
}

proc eco_clock_group {group peers} {
  dict set ::clock_groups $group $peers
}

proc eco_changed {name} {
  lappend ::changed_registers $name
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_connect {name pin kind args} {
  set cell [$::block findInst $name]
  if {$cell eq "NULL"} {
    error "no cell $name"
  }
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  switch $kind {
    new {
      set net [eco_net [lindex $args 0]]
    }
    pin {
      lassign $args source_name source_pin
      set source [$::block findInst $source_name]
      if {$source eq "NULL"} {
        error "no cell $source_name"
      }
      set net [[$source findITerm $source_pin] getNet]
      if {$net eq "NULL"} {
        error "$source_name/$source_pin drives no net"
      }
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::released_names [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

source $::env(ECO_PLAN)
puts "eco: [llength $new_cells] cells added, of which [llength $new_registers] registers"

# gates that drove only the old inputs of the changed registers
proc driven_nets {cell} {
  set nets {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept {}
set queue $released_names
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TIE)} $master] || [[$driver getMaster] isBlock]} {
    continue
  }
  set dead 1
  foreach output [driven_nets $driver] {
    if {[has_loads $output]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend queue [$input getName]
      lappend released_names [$input getName]
    }
  }
  set outputs [driven_nets $driver]
  lappend swept "[$driver getName] $master"
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[$output getITermCount] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}
puts "eco: [llength $swept] cells swept"
report_moved "the sweep"
set file [open $::env(BUILD)/eco_swept.txt w]
puts $file [join $swept \n]
close $file

# Each new cell starts at the mean place of the placed cells on its nets, which are its drivers and
# loads; a cell with only new neighbours takes theirs on a later pass.
proc neighbours {cell} {
  set places {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lappend places [$inst getLocation]
      }
    }
  }
  return $places
}

set unplaced $new_cells
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach cell $unplaced {
    set places [neighbours $cell]
    if {![llength $places]} {
      lappend waiting $cell
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $cell setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $cell setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells have no placed neighbour"
}

# every start cell is locked while the new cells are legalized, so that only these move
set locked {}
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] eq "PLACED" && $cell ni $new_cells} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
check_placement -verbose
report_moved "the placement of the new cells"

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The leaf net of a pin is taken from the nearest peer flop, so that a new flop shares the clock
# latency of its neighbours as well as a short wire.
proc nearest_leaf {peers pin place} {
  set best NULL
  set best_distance 0
  foreach peer $peers {
    set cell [$::block findInst $peer]
    set net [[$cell findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gap [distance [$cell getLocation] $place]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "no $pin leaf among [llength $peers] peers"
  }
  return $best
}

# clock and scan enable from the nearest leaf of the trees of their own domain
foreach entry $new_registers {
  lassign $entry register group
  set peers [dict get $clock_groups $group]
  set place [$register getLocation]
  [$register findITerm CLK] connect [nearest_leaf $peers CLK $place]
  [$register findITerm SE] connect [nearest_leaf $peers SE $place]
}

# Each new flop goes into the chain of its domain after the nearest flop of the same clock, not after a
# synchronizer's first stage, whose output must stay lightly loaded.
proc scan_successor {register} {
  set net [[$register findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

set stitched {}
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  lassign $entry register group
  set place [$register getLocation]
  set candidates [dict get $clock_groups $group]
  if {[dict exists $stitched $group]} {
    lappend candidates {*}[dict get $stitched $group]
  }
  set best NULL
  foreach name $candidates {
    set cell [$block findInst $name]
    if {[string match *stage0_q* $name]} {
      continue
    }
    set successor [scan_successor $cell]
    if {$successor eq "NULL"} {
      continue
    }
    set gap [distance [$cell getLocation] $place]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $cell
      set best_distance $gap
      set best_successor $successor
    }
  }
  if {$best eq "NULL"} {
    error "no place in a chain for [$register getName]"
  }
  set output [[$register findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_scan_[$register getName]"]
    [$register findITerm QN] connect $output
  }
  [$register findITerm SI] connect [[$best findITerm QN] getNet]
  $best_successor disconnect
  $best_successor connect $output
  puts "scan: [$register getName] after [$best getName]"
  dict lappend stitched $group [$register getName]
}

# Synthesis leaves the copied gates small and slow. They are sized against the patched constraints,
# with every start cell dont_touch. A buffer may go only on a net that the ECO gave a new pin: every
# other net is dont_touch, so that the start design keeps its loads except where the cone joined it.
# The margin (ps) is what the sizing aims to keep in hand for the routed wires, which it cannot see
# yet: the count's add lost 16 ps from placement estimates to the routed layout.
set setup_margin 25
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set new_names {}
set joined {}
foreach cell $new_cells {
  lappend new_names [$cell getName]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set joined [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $joined [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [dict size $joined] nets with new pins may be buffered, [llength $held_nets] held"
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
report_worst_slack -max -digits 1
# The sizer shifts neighbours to make room for a larger cell, dont_touch or not, unless they are locked.
set before_repair {}
set locked {}
foreach cell [$block getInsts] {
  dict set before_repair [$cell getName] 1
  if {[$cell getPlacementStatus] eq "PLACED" && $cell ni $new_cells} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
report_worst_slack -max -digits 1
set buffers 0
foreach cell [$block getInsts] {
  if {![dict exists $before_repair [$cell getName]]} {
    lappend new_cells $cell
    incr buffers
  }
}
puts "eco: $buffers buffers added by the sizing"
report_moved "the sizing"
unset_dont_touch [get_cells *]
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# sizes that grew are legalized again, with the start cells locked
set locked {}
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] eq "PLACED" && $cell ni $new_cells} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
check_placement -verbose
report_moved "the placement of the sized cells"

# nets whose terminals changed lose their wires and are routed again
set touched {}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $released_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $touched] nets to route, $rewired of them had wires"
set file [open $::env(BUILD)/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

global_route -end_incremental

set drc_report $::env(BUILD)/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTER_ITERATIONS) \
  -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set text [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $text]]
  close $text
}
puts "router violations: $violations"
if {$violations} {
  error "detailed routing of the ECO left $violations violations, listed in $drc_report"
}

if {[report_moved "the routing"]} {
  puts "eco: WARNING start cells moved, see the lines above"
}
write_db $::env(BUILD)/10_route.odb
