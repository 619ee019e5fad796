# port timing of the block itself, or of a top that holds the block's timing view as one cell
set corner $::env(VIEW_CORNER)
set work $::env(VIEWS_WORK)
set libs [dict get {SS SYNTH_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

if {$::env(VIEW_CHECK_SIDE) eq "block"} {
  read_db $::env(BUILD)/11_final.odb
  read_spef $::env(VIEWS)/$::env(DESIGN)_$corner.spef
  read_sdc $::env(VIEWS)/$::env(DESIGN)_func.sdc

  # clock arrival at each reference pin of the port delays, for the top's constraints
  set source [open $::env(VIEWS)/$::env(DESIGN)_func.sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $source]]]
  close $source
  set arrivals [open $work/reference_$corner.tcl w]
  foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    foreach bound {max min} {
      puts $arrivals [list set ::reference_arrivals($name,$bound) [get_property [get_pins $name] arrival_${bound}_rise]]
    }
  }
  close $arrivals

  # the top: every port of the block wired to a port of the same name
  set buses {}
  set directions {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set top [open $work/top_$corner.v w]
  puts $top "module $::env(DESIGN)_top ([join [dict keys $buses] {, }]);"
  dict for {name indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $top "  [dict get $directions $name] $range$name;"
  }
  puts $top "  $::env(DESIGN) u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $top "endmodule"
  close $top
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $work/top_$corner.v
  link_design $::env(DESIGN)_top

  proc reference_arrival {pin direction bound} {
    # an input is launched at the late arrival for setup and the early one for hold, an output captured at the opposite
    if {$direction eq "output"} {
      set bound [dict get {max min min max} $bound]
    }
    return $::reference_arrivals($pin,$bound)
  }
  source $work/reference_$corner.tcl
  read_sdc $work/top_func.sdc
}

# worst setup and hold slack through each port
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} continue
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set slacks [port_slacks]

# The view cannot hold the credit for the clock path that a port's register shares with the reference pin,
# so the block is timed a second time without it.
if {$::env(VIEW_CHECK_SIDE) eq "block"} {
  set ::sta_crpr_enabled 0
  dict for {port values} [port_slacks] {
    dict lappend slacks $port {*}$values
  }
}

set table [open $::env(VIEW_CHECK_TABLE) w]
foreach port [lsort [dict keys $slacks]] {
  puts $table "$port [dict get $slacks $port]"
}
close $table
