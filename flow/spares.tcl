# spare cells for metal-only changes
# Groups of small logic cells are spread on a grid over the core. A group whose grid point falls on a
# macro moves beside it, so the channels between macros get spares too. Every input is tied low through
# the group's own tie cell, and the cells are dont_touch so that repair keeps them. No spare flop is
# added, because a flop outside the RTL would stand outside the scan chains and the register pairing
# of the equivalence proof.
set block [ord::get_db_block]
set db [ord::get_db]

set spare_masters {INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1}
set tie_master TIELOx1
set spare_suffix _ASAP7_75t_R

# group count from the share of standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set group_area 0.0
foreach name [concat $tie_master $spare_masters] {
  set master [$db findMaster $name$spare_suffix]
  if {$master eq "NULL"} {
    error "spare cell $name$spare_suffix is in no library"
  }
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight]}]
}
set groups_wanted [expr {int(ceil($cell_area * $::env(SPARE_AREA_PCT) / 100.0 / $group_area))}]

# macro outlines with their halo
set halo [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc on_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return ""
}

# grid of the core at the die's aspect, refined until every group has a point
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set margin [ord::microns_to_dbu 4.0]
proc grid_points {core columns rows margin boxes} {
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * $width / $columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * $height / $rows)}]
      set box [on_macro $x $y $boxes]
      if {$box ne ""} {
        lassign $box x0 y0 x1 y1
        set x [expr {$x - $x0 < $x1 - $x ? $x0 - $margin : $x1 + $margin}]
        if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || [on_macro $x $y $boxes] ne ""} {
          continue
        }
      }
      lappend points [list $x $y]
    }
  }
  return $points
}
set groups_tried $groups_wanted
while {1} {
  set columns [expr {max(1, int(round(sqrt($groups_tried * double($core_width) / $core_height))))}]
  set rows [expr {max(1, int(ceil(double($groups_tried) / $columns)))}]
  set points [grid_points $core $columns $rows $margin $macro_boxes]
  if {[llength $points] >= $groups_wanted} {
    break
  }
  incr groups_tried
}

# one group at each point, placed side by side and legalized later by detailed placement
set group 0
foreach point $points {
  lassign $point x y
  set tie_net [odb::dbNet_create $block spare_${group}_tie]
  set cells {}
  foreach name [concat $tie_master $spare_masters] {
    set master [$db findMaster $name$spare_suffix]
    set inst [odb::dbInst_create $block $master spare_${group}_[string tolower $name]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {$name eq $tie_master && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {$name ne $tie_master && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr group
}
global_connect

set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set spare_area [expr {$group_area * $group / $um2}]
puts [format "spare cells: %d groups of %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $group [expr {[llength $spare_masters] + 1}] $spare_area [expr {100.0 * $spare_area * $um2 / $cell_area}] [expr {$cell_area / $um2}]]
