set stage_input 5_gplace
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops are sorted into as many vertical strips as the domain has chains, each strip is walked in bands of rows
# that turn at each end, and the chain is cut where the count of flops says. A chain must not end on the first
# stage of a synchronizer, so the last ordinary flop of the walk is moved to its end.
proc order_chains {flops count band} {
  set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[location $flop]}]]
  set per_chain [expr {int(ceil(double([llength $sorted]) / $count))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set banded [lmap item $strip {
      lassign $item flop x y
      set row [expr {$y / $band}]
      list $flop [expr {$row % 2 ? -$x : $x}] $row
    }]
    set walk [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $banded]] {lindex $item 0}]
    set last [llength $walk]
    while {[incr last -1] >= 0 && [string match *sync.stage0_q* [[lindex $walk $last] getName]]} {}
    if {$last < 0} {
      error "chain $chain holds only first synchronizer stages"
    }
    set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
    lappend chains $walk
  }
  return $chains
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set scan_in [$block findNet "scan_in\[$index\]"]
  set previous $scan_in
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  $port connect $previous
  if {[info exists tie] && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

# chains by clock domain
set band [expr {[ord::microns_to_dbu 0.27] * 8}]
set first 0
set summary {}
foreach {clock count} [list clk_core $::env(SCAN_CHAINS_CORE) clk_fab $::env(SCAN_CHAINS_FAB)] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set index $first
  foreach chain [order_chains $flops $count $band] {
    stitch $chain $index
    lappend summary [list $index $clock [llength $chain]]
    incr index
  }
  set first $index
}
set stitched [tcl::mathop::+ {*}[lmap line $summary {lindex $line 2}]]
set all_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
foreach line $summary {
  puts [format "chain %2d  %-8s  %5d flops" {*}$line]
}
puts "stitched $stitched of $all_flops scan flops"
if {$stitched != $all_flops} {
  error "[expr {$all_flops - $stitched}] scan flops are in no chain"
}

# scan enable tree
# the enable reaches every flop, so it gets a tree of buffers cut by location
proc buffer_level {sinks fanout level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set placed [lmap iterm $sinks {list $iterm {*}[location [$iterm getInst]]}]
  set columns [expr {max(1, int(sqrt(double([llength $sinks]) / $fanout)))}]
  set per_column [expr {int(ceil(double([llength $placed]) / $columns))}]
  set by_x [lsort -integer -index 1 $placed]
  set inputs {}
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 2 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
      set group [lrange $strip $start [expr {$start + $fanout - 1}]]
      set name "scan_enable_l${level}_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend inputs [$buffer findITerm A]
      incr count
    }
  }
  return $inputs
}

set enable [$block findNet scan_en]
set sinks [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set level 0
while {[llength $sinks] > $::env(SCAN_ENABLE_FANOUT)} {
  set sinks [buffer_level $sinks $::env(SCAN_ENABLE_FANOUT) $level]
  puts "scan enable level $level: [llength $sinks] buffers"
  incr level
}
foreach iterm $sinks {
  $iterm connect $enable
}
global_connect

write_db $::env(BUILD)/6_stitch.odb
