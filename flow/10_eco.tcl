set plan_file $::env(BUILD)/10_eco_plan.tcl
set file [open $plan_file]
set plan [read $file]
close $file
if {![regexp -line {^set eco_edits ([0-9]+)$} $plan -> edits]} {
  error "$plan_file has no edit count"
}

# with nothing to fix, the routed database is copied as it is
if {$edits == 0} {
  file copy -force $::env(BUILD)/10_route.odb $::env(BUILD)/10_eco.odb
  # file copy keeps the source's date: give the copy its own, so that make does not take the stage for
  # stale in every later run and renew its date while another stage reads or copies it
  exec touch $::env(BUILD)/10_eco.odb
  puts "10_eco: nothing to fix, 10_route.odb is carried over unchanged and not routed again"
  exit 0
}

# master and place of every cell, and the terminal count of every net
proc eco_layout_state {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [$net getITermCount]
  }
  return [list $cells $nets]
}

# cells that are new or changed in size
proc eco_changed_cells {state} {
  set cells [lindex $state 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend changed $inst
      continue
    }
    set master [$inst getMaster]
    set old [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Every other placed cell is locked while the new and resized cells are legalized, so that only these
# move. A flavour swap keeps its footprint and stays where it is.
proc eco_place {state} {
  set changed [eco_changed_cells $state]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $changed] new or resized cells placed"
}

# Nets whose terminals changed, moved or changed shape. A flavour swap has the same pins, so its nets
# keep their wires.
proc eco_touched_nets {state} {
  lassign $state cells nets
  set touched {}
  foreach inst [eco_changed_cells $state] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] != [$net getITermCount]} {
      dict set touched $name $net
    }
  }
  set wired {}
  dict for {name net} $touched {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  puts "eco: [llength $wired] touched nets still had wires"
  return $wired
}

proc eco_route {} {
  set drc_report $::env(BUILD)/10_eco_drc.rpt
  file delete $drc_report
  set options [list -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTER_ITERATIONS) \
    -verbose 1]
  # A pin without an access point (DRT-1231) can stop the router on nets that the ECO never touched.
  # Every signal wire is then taken off and the design is routed again on the guides it has.
  if {[catch {detailed_route {*}$options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: $message"
    puts "eco: every signal net is routed again"
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$options
  }
  if {![file exists $drc_report]} {
    error "the router wrote no $drc_report"
  }
  set text [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $text]]
  close $text
  puts "router violations: $violations"
  if {$violations} {
    error "detailed routing after the ECO left $violations violations, listed in $drc_report"
  }
}

set stage_input 10_route
source flow/open_corners.tcl
puts "10_eco: $edits edits from $plan_file"
source $plan_file
