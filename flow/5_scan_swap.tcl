# Scan flip-flops: every plain flip-flop becomes its scan twin under the same name and nets

set previous_stage 4_power
source flow/open.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan(enable)] getNet]

# ASAP7 names its Vt flavour at the end (_L, _R), so the twin keeps the flavour
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  regexp {^([^_]+)_(.*)$} [$master getName] -> kind flavour
  if {![dict exists $scan(swap) $kind]} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  # Synchronizer first stages stay plain, so that no chain runs through a crossing
  if {[is_first_stage $inst]} {
    lappend kept "[$inst getName] (first stage)"
    continue
  }
  set name [$inst getName]
  $inst rename "$name.plain"
  set twin [odb::dbInst_create $block [$db findMaster "[dict get $scan(swap) $kind]_$flavour"] $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

set report [open $build_dir/reports/scan_swap.rpt w]
puts $report "swapped to scan flip-flops: $swapped"
puts $report "kept plain: [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report

write_db $build_dir/5_scan_swap.odb
