# A scratch session from the rewired DEF: the router moves neighbouring wires and clock trunks of any
# regular net, and marking them FIXED or dont_touch does not stop it, so every net that the change left
# alone is made special, with its wires as special wires, and only the changed nets are routed.
set build $::env(BUILD)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/1_rewired.def
set block [ord::get_db_block]

set changed [dict create]
set listing [open $build/eco12_nets.txt]
while {[gets $listing line] >= 0} {
  dict set changed [lindex $line 0] 1
}
close $listing

# held nets
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "nets held as special: $held, nets to route: [dict size $changed]"

# changed nets on M2 to M4, so that V4 and the layers above keep their masks
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $build/2_route_drc.rpt -verbose 1
write_def $build/2_route.def
