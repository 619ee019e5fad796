if {![info exists stage_input]} {
  set stage_input $::env(CLOCK_STAGE)
  set ::clock_tree_built 1
  source flow/open.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}

# registers behind each regional gate, through the buffers of its tree
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

set region_of {}
foreach region {bank0 bank1 mt pend replay} {
  set gate [[ord::get_db_block] findInst u_clock_control.u_gate_$region.u_icg]
  foreach name [clock_sinks [[$gate findITerm GCLK] getNet]] {
    dict set region_of $name $region
  }
}

# late arrival of the rising edge at each register's clock pin, with the late derate
set latencies {}
foreach clock {clk_core clk_fab} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
    set group [expr {$clock eq "clk_core" ? ([dict exists $region_of $name] ? [dict get $region_of $name] : "always-on") : $clock}]
    set time [get_property $pin arrival_max_rise]
    dict lappend latencies "$clock $group $kind" $time
    if {$kind eq "registers"} {
      dict lappend latencies "$clock all $kind" $time
    }
  }
}

if {![info exists clock_corner]} {
  set clock_corner SS
}
puts "clock latency at $clock_corner (ps), late arrival at the clock pins"
puts [format "%-9s %-10s %-10s %6s %9s %9s %9s %6s" clock group sinks count earliest mean latest skew]
foreach key [lsort [dict keys $latencies]] {
  set times [dict get $latencies $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-9s %-10s %-10s %6d %9.1f %9.1f %9.1f %6.1f" {*}$key [llength $times] $low $mean $high [expr {$high - $low}]]
}
