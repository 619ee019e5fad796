set stage_input 3_pdn
# the swap replaces instances, which would drop the exceptions that name their pins
set without_constraints 1
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# every flop takes its scan twin, which keeps D, CLK and QN and adds SE and SI
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
if {[llength $kept]} {
  puts "registers without a scan twin: [llength $kept]"
  foreach line [lrange $kept 0 20] {
    puts "  $line"
  }
  error "every register must be a scan flop"
}

# The fine gates that synthesis adds have their test enable tied off. In shift it must open them, as it
# opens the regional gates, or the registers behind a closed gate would not shift.
set test_mode [$block findNet test_mode]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && $net eq $test_mode} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $test_mode
  incr opened
}
puts "fine clock gates opened by test_mode in shift: $opened"

global_connect
write_db $::env(BUILD)/4_scan.odb
