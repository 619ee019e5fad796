set stage_input 0_start
set without_constraints 1
source flow/open.tcl

set block [ord::get_db_block]
set build $::env(BUILD)
set touched [dict create]
set used [dict create]
set lost [dict create]
set targets {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  return $inst
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

# a spare is taken only if it is still unused: every input on its group's tie net, its output open
proc spare_use {name master} {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {![regexp {^spare_([0-9]+)_} $name -> group]} {
    error "$name is no spare cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        error "spare $name already drives [$net getName]"
      }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_tie"} {
      error "spare $name has an input off its tie net"
    }
  }
  dict set ::used $name $master
}

proc net_of {reference} {
  lassign $reference kind first second
  if {$kind eq "new"} {
    set net [$::block findNet $first]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $first]
      $net setSigType SIGNAL
    }
    return $net
  }
  set net [[find_pin $first $second] getNet]
  if {$net eq "NULL"} {
    error "the pin $first/$second that the change reads is on no net"
  }
  return $net
}

# a pin moves from its net to the one that the change gives it
proc spare_connect {inst_name pin kind args} {
  set iterm [find_pin $inst_name $pin]
  set old [$iterm getNet]
  if {$kind eq "leaf"} {
    set net [net_of $args]
  } else {
    set net [net_of [list new [lindex $args 0]]]
  }
  if {$old eq $net} {
    return
  }

  # the spares and their tie nets are dont_touch, so that repair keeps them; that is lifted for the edit alone
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch false
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
    dict set ::lost [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  foreach object $held {
    $object setDoNotTouch true
  }
}

proc spare_target {name pin} {
  lappend ::targets [find_pin $name $pin]
}

source $::env(SPARE_PLAN)

# every pin that the change moves must now read the spares
foreach iterm $targets {
  set net [$iterm getNet]
  if {![string match eco12_* [$net getName]]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] still reads [$net getName]"
  }
}

# nets that lost their last load keep their driver in place, unloaded
set unloaded [open $build/eco12_unloaded.txt w]
foreach name [dict keys $lost] {
  if {[string match spare_*_tie $name]} {
    continue
  }
  set net [$block findNet $name]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    puts $unloaded "$driver [[[$block findInst $driver] getMaster] getName] $name"
  }
}
close $unloaded

# every changed net loses its wires, and the layers that they used are listed
set listing [open $build/eco12_nets.txt w]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set layers {}
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    odb::dbWire_destroy $wire
  }
  puts $listing "$name [llength [$net getITerms]] [join [lsort $layers] ,]"
}
close $listing

set spares [open $build/eco12_spares.txt w]
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  puts $spares "$name [dict get $used $name] [$inst getLocation]"
}
close $spares

puts "spares used: [dict size $used], nets rewired: [dict size $touched]"
write_db $build/1_rewired.odb
write_def $build/1_rewired.def
