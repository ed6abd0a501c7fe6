# Scan stitching by location: each clock's flip-flops split into its chains and ordered along a serpentine

set previous_stage 6_spares
source flow/open.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan(band) * $dbu)}]

# A port's net, made if the netlist left none. The logic that held an unstitched output at a
# constant gives way.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  return $net
}

# Scan flip-flops by clock port
set by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_clock [clock_port $inst] $inst
  }
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $scan(chains) $clock]} {
    error "scan flip-flops on $clock, which has no chains"
  }
}

set report [open $build_dir/reports/scan_chains.rpt w]
dict for {clock ports} $scan(chains) {
  set flops [dict get $by_clock $clock]
  set chain_count [expr {[llength $ports] / 2}]

  # Stripes of equal count from left to right, one a chain
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]]
  set per_chain [expr {double([llength $by_x]) / $chain_count}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lrange $by_x [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]

    # Serpentine: bands from the pin edge up, each band run left to right or back
    set keyed {}
    foreach entry $stripe {
      set inst [lindex $entry 1]
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    # Scan in, through every flip-flop's QN to the next SI. A register that nothing reads gets a net
    # on its QN for the chain.
    lassign [lrange $ports [expr {2 * $chain}] [expr {2 * $chain + 1}]] scan_in scan_out
    set net [port_net $block $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set last [lindex $order end]
    if {[is_first_stage $last]} {
      error "chain $scan_in ends on a synchronizer's first stage, [$last getName]"
    }

    # Every stage inverts, so an odd chain ends in an inverter and scan_out repeats scan_in
    set odd [expr {[llength $order] % 2}]
    set cell [expr {$odd ? $scan(inverter) : $scan(buffer)}]
    # No brackets in the name: the DEF writes them unescaped, and readers of the DEF and of its
    # parasitics then take them for a bus index and lose the cell
    set output [odb::dbInst_create $block [$db findMaster $cell] "[string map {[ _ ] {}} $scan_out]_driver"]
    [$output findITerm A] connect $net
    [$output findITerm Y] connect [port_net $block $scan_out]
    $output setLocation {*}[$last getLocation]
    $output setPlacementStatus PLACED

    puts $report [format "%-16s %-16s %-10s %6d flip-flops  last %s" $scan_in $scan_out $clock [llength $order] [$last getName]]
  }
}
close $report

global_connect

write_db $build_dir/7_scan_stitch.odb
write_def $build_dir/7_scan_stitch.def
write_verilog $build_dir/7_scan_stitch.v
