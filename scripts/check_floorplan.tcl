# Holds a placed level to its floorplan and scan settings: CHECK_DB, CHECK_SETTINGS, CHECK_LIMITS, CHECK_FLOORPLAN_REPORT

foreach name {CHECK_DB CHECK_SETTINGS CHECK_LIMITS CHECK_FLOORPLAN_REPORT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "check_floorplan: $name names no file"
  }
}
source flow/kit.tcl
source $::env(CHECK_SETTINGS)
source flow/scan.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults {}
set passed {}
proc um {value} {
  expr {double($value) / $::dbu}
}
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    lappend ::passed $text
  } else {
    lappend ::faults $text
  }
}

# Outline: near-square, sized at the starting utilization
set report [read [open $::env(CHECK_FLOORPLAN_REPORT)]]
if {![regexp {starting utilization\s+([0-9.]+)} $report -> start] || ![regexp {utilization of the core\s+([0-9.]+)} $report -> first]} {
  error "check_floorplan: the floorplan report has no utilization lines"
}
set width [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
check {$start == $floorplan(utilization)} "floorplan sized at utilization $start, settings $floorplan(utilization)"
check {abs($first - $floorplan(utilization)) <= 0.01} "core utilization at the floorplan $first"
check {max($width, $height) / min($width, $height) <= 1.05} [format "core %.1f x %.1f um is near-square" $width $height]

# Placed utilization: scan and repair add cells to the starting figure
set area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {![$master isFiller] && ![$master isEndCap]} {
    lappend cells $inst
  }
}
set placed [expr {$area / ($width * $height)}]
check {$placed >= $floorplan(utilization) && $placed <= $floorplan(utilization) + 0.07} [format "placed utilization %.3f" $placed]

# Macros: one row along the top edge, mirrored pairs whose pin edges face their channel
set by_x [lsort -real -index 0 [lmap inst $srams { list [um [lindex [$inst getOrigin] 0]] $inst }]]
for {set index 0} {$index < [llength $by_x]} {incr index} {
  set inst [lindex $by_x $index 1]
  set box [$inst getBBox]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  check {[$inst getOrient] eq $expected} "[$inst getName] is [$inst getOrient], wanted $expected"
  set gap [expr {$macros(edge) eq "top" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  check {$gap >= 0 && [um $gap] < 0.1} "[$inst getName] stands at the $macros(edge) edge"
  if {$index % 2} {
    set left [[lindex $by_x [expr {$index - 1}] 1] getBBox]
    set channel [expr {[um [$box xMin]] - [um [$left xMax]]}]
    check {$channel >= $floorplan(min_channel)} [format "channel of %.2f um before [$inst getName]" $channel]
  }
}
check {[llength $srams] % 2 == 0 && [llength $srams] > 0} "[llength $srams] macros in pairs"

# Keep-outs: no cell inside a macro's halo
foreach inst $srams {
  set box [$inst getBBox]
  set halo_x [expr {round($macros(halo_x) * $dbu)}]
  set halo_y [expr {round($macros(halo_y) * $dbu)}]
  set inside 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo_x && [$cell_box xMin] < [$box xMax] + $halo_x
        && [$cell_box yMax] > [$box yMin] - $halo_y && [$cell_box yMin] < [$box yMax] + $halo_y} {
      incr inside
    }
  }
  check {$inside == 0} "$inside cells inside the halo of [$inst getName]"
}
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $macros(channel_density)} {
    incr channel_blockages
  }
}
check {$channel_blockages == [llength $srams] / 2} "$channel_blockages channel blockages at $macros(channel_density)%"

# Pins: signals on the settings' edge and layer in the settings' order, supplies on the top layer
set die [$block getDieArea]
set edge_y [expr {$pins(edge) eq "bottom" ? [$die yMin] : [$die yMax]}]
set signal_x {}
set astray {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        check {[[$shape getTechLayer] getName] eq $routing(top_layer)} "supply pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set on_edge [expr {[$box yMin] == $edge_y || [$box yMax] == $edge_y}]
  if {!$on_edge || $layer ne $pins(layer)} {
    lappend astray [$bterm getName]
  } else {
    dict set signal_x [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
check {![llength $astray]} "[llength $astray] signal pins off the $pins(edge) edge or $pins(layer), first [lindex $astray 0]"
set order {}
foreach group $pins(order) {
  if {[lindex $group 0] eq "bits"} {
    for {set bit [lindex $group 1]} {$bit <= [lindex $group 2]} {incr bit} {
      foreach bus [lrange $group 3 end] {
        lappend order "$bus\[$bit\]"
      }
    }
  } else {
    foreach name $group {
      set bits [lsort -dictionary [lsearch -all -inline -glob [dict keys $signal_x] "$name\\\[*"]]
      lappend order {*}[expr {[dict exists $signal_x $name] ? [list $name] : $bits}]
    }
  }
}
set last -1
set out_of_order 0
foreach name $order {
  if {![dict exists $signal_x $name]} continue
  if {[dict get $signal_x $name] <= $last} {
    incr out_of_order
  }
  set last [dict get $signal_x $name]
}
check {$out_of_order == 0 && [llength $order] == [dict size $signal_x]} "[dict size $signal_x] pins in order, $out_of_order out of order"

# Routing layers: the settings and the limits agree, and no supply wire lies above the top layer
set limits [read [open $::env(CHECK_LIMITS)]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
check {[lindex [split $routing(signal) -] end] eq $limit_layer && $routing(top_layer) eq $limit_layer} "routing to $routing(signal), limit $limit_layer"
set top_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
check {$above == 0} "$above supply shapes above $limit_layer"

# Scan chains: each from its scan input through SI and QN to its own scan output, one clock each.
# Repair may have put buffers and inverters, clock inverters among them, between the stages.
proc follow {net {inverted 0}} {
  if {$net eq "NULL"} {
    return [list none "" $inverted]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
      set found [follow [[$inst getFirstOutput] getNet] [expr {$inverted + [string match *INV $kind]}]]
      if {[lindex $found 0] ne "none"} {
        return $found
      }
    }
  }
  return [list none "" $inverted]
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
dict for {clock ports} $scan(chains) {
  foreach {scan_in scan_out} $ports {
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set inversions 0
    set clocks {}
    set last ""
    while 1 {
      lassign [follow $net] kind found inverted
      incr inversions $inverted
      if {$kind ne "flop"} break
      dict incr scan_flops [$found getName]
      lappend clocks [clock_port $found]
      set last $found
      incr length
      incr inversions
      set net [[$found findITerm QN] getNet]
    }
    check {$length > 0 && $kind eq "port" && $found eq $scan_out} "chain $scan_in to $scan_out, $length flip-flops"
    check {[lsort -unique $clocks] eq [list $clock]} "chain $scan_in on [lsort -unique $clocks] alone"
    check {$last ne "" && ![is_first_stage $last]} "chain $scan_in ends on no synchronizer's first stage"
    check {$inversions % 2 == 0} "chain $scan_in inverts $inversions times"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set twice [llength [lsearch -all -not -regexp [dict values $scan_flops] {^[01]$}]]
check {$unchained == 0 && $twice == 0} "[dict size $scan_flops] scan flip-flops, $unchained on no chain, $twice on more than one"

foreach line $passed {
  puts "pass  $line"
}
foreach line $faults {
  puts "FAIL  $line"
}
if {[llength $faults]} {
  error "check_floorplan: [llength $faults] of [expr {[llength $faults] + [llength $passed]}] checks failed"
}
puts "check_floorplan: all [llength $passed] checks passed"
