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

# registers behind each regional gate, through the buffers of its tree and the fine gates in it
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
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
# A pin's arrival property is the latest over every scene, so with both modes loaded it would take the
# scan clock's path. There the functional slow scene is read from its own report.
proc late_arrival {pin clock} {
  if {![info exists ::clock_scene]} {
    return [get_property $pin arrival_max_rise]
  }
  with_output_to_variable text [list report_arrival -scene $::clock_scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in scene $::clock_scene"
  }
  return $late
}

set latencies {}
foreach clock {clk_core clk_fab} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
    set group [expr {$clock eq "clk_core" ? ([dict exists $region_of $name] ? [dict get $region_of $name] : "always-on") : $clock}]
    set time [late_arrival $pin $clock]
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
