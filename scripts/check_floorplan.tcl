# Holds a placed level to its floorplan and scan settings: CHECK_DB, CHECK_SETTINGS, CHECK_LIMITS, CHECK_FLOORPLAN_REPORT

foreach name {CHECK_DB CHECK_SETTINGS CHECK_LIMITS CHECK_FLOORPLAN_REPORT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "check_floorplan: $name names no file"
  }
}
source flow/kit.tcl
source $::env(CHECK_SETTINGS)
source flow/scan.tcl
source flow/pins.tcl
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

# Macros, hardened blocks and the cells that placement moves
set srams {}
set banks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $block_cells} {
    lappend banks $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {![$master isFiller] && ![$master isEndCap]} {
    lappend cells $inst
  }
}
set report [read [open $::env(CHECK_FLOORPLAN_REPORT)]]

if {[llength $block_cells]} {
  # Outline: from the bank outline, the spine and the column, about 1.5:1
  if {![regexp {die\s+([0-9.]+) x ([0-9.]+) um} $report -> report_width report_height]} {
    error "check_floorplan: the floorplan report has no die line"
  }
  set die [$block getDieArea]
  set die_width [um [expr {[$die xMax] - [$die xMin]}]]
  set die_height [um [expr {[$die yMax] - [$die yMin]}]]
  set bank_master [[lindex $banks 0] getMaster]
  set bank_width [um [$bank_master getWidth]]
  set bank_height [um [$bank_master getHeight]]
  set margin $floorplan(core_margin)
  check {abs($die_width - $report_width) < 0.001 && abs($die_height - $report_height) < 0.001} [format "die %.3f x %.3f um as the floorplan report derives it" $die_width $die_height]
  check {abs($die_height - 2 * $bank_height - $floorplan(spine_height) - 2 * $margin) <= 0.3} [format "die height %.1f um from two banks and a %.0f um spine" $die_height $floorplan(spine_height)]
  check {abs($die_width - 2 * $bank_width - $floorplan(column_width) - 2 * $margin) <= 0.1} [format "die width %.1f um from two banks and a %.0f um column" $die_width $floorplan(column_width)]
  check {abs($die_width / $die_height - $floorplan(aspect)) <= 0.1} [format "aspect %.3f, about %.1f:1" [expr {$die_width / $die_height}] $floorplan(aspect)]

  # Banks: each in its corner and orientation, its pins on the edge that faces the spine
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set names [lsort [lmap inst $banks { $inst getName }]]
  check {$names eq [lsort [dict keys $macros(banks)]]} "banks $names"
  foreach inst $banks {
    set name [$inst getName]
    if {![dict exists $macros(banks) $name]} continue
    lassign [dict get $macros(banks) $name] side half orientation
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], wanted $orientation"
    set outer_x [um [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]]
    set outer_y [um [expr {$half eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]]
    check {$outer_x <= $floorplan(max_channel) && $outer_y <= $floorplan(max_channel)} [format "$name stands %.2f and %.2f um from the $side and $half die edges" $outer_x $outer_y]
    set spine_edge [expr {$half eq "north" ? [$box yMin] : [$box yMax]}]
    set astray 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {[$pin yMax] < $spine_edge - $dbu || [$pin yMin] > $spine_edge + $dbu} {
        incr astray
      }
    }
    check {$astray == 0} "$name: $astray signal pins off the edge that faces the spine"
  }

  # The spine and the column between the banks
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  set column_left [$die xMin]
  set column_right [$die xMax]
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$box yMax] < $middle_y} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    if {[$box xMax] < $middle_x} {
      set column_left [expr {max($column_left, [$box xMax])}]
    } else {
      set column_right [expr {min($column_right, [$box xMin])}]
    }
  }
  check {abs([um [expr {$spine_top - $spine_bottom}]] - $floorplan(spine_height)) <= 1.0} [format "spine %.2f um high" [um [expr {$spine_top - $spine_bottom}]]]
  check {abs([um [expr {$column_right - $column_left}]] - $floorplan(column_width)) <= 1.0} [format "column %.2f um wide" [um [expr {$column_right - $column_left}]]]

  # Channels between partitions: the spine and the column are the top's own rows, so a plain channel
  # is the gap between a bank's inner edge and the nearest row along it
  foreach inst $banks {
    set box [$inst getBBox]
    set inner_y [expr {[$box yMin] > $middle_y ? "yMin" : "yMax"}]
    set inner_x [expr {[$box xMin] > $middle_x ? "xMin" : "xMax"}]
    foreach edge [list $inner_y $inner_x] {
      set nearest ""
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set beside_x [expr {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax]}]
        set beside_y [expr {[$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]}]
        switch $edge {
          yMin { set gap [expr {$beside_x ? [$box yMin] - [$row_box yMax] : -1}] }
          yMax { set gap [expr {$beside_x ? [$row_box yMin] - [$box yMax] : -1}] }
          xMin { set gap [expr {$beside_y ? [$box xMin] - [$row_box xMax] : -1}] }
          xMax { set gap [expr {$beside_y ? [$row_box xMin] - [$box xMax] : -1}] }
        }
        if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
          set nearest $gap
        }
      }
      check {$nearest ne "" && [um $nearest] <= $floorplan(max_channel)} [format "[$inst getName] %s edge: rows start %.2f um away" $edge [expr {$nearest eq "" ? -1 : [um $nearest]}]]
    }
  }

  # Top SRAMs: a row on each edge of the spine inside the column, in the settings' order and orientations
  dict for {edge entries} $macros(sram_rows) {
    set row {}
    foreach inst $srams {
      set box [$inst getBBox]
      if {($edge eq "north") == ([$box yMin] >= $spine_top)} {
        lappend row [list [$box xMin] $inst]
      }
    }
    set by_x [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    check {[llength $by_x] == [llength $entries] / 2} "[llength $by_x] top SRAMs $edge of the spine, [expr {[llength $entries] / 2}] in the settings"
    foreach inst $by_x {master orientation} $entries {
      if {$inst eq "" || $master eq ""} continue
      set box [$inst getBBox]
      check {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation} "[$inst getName] is [[$inst getMaster] getName] [$inst getOrient], wanted $master $orientation"
      set gap [um [expr {$edge eq "north" ? [$box yMin] - $spine_top : $spine_bottom - [$box yMax]}]]
      check {$gap >= 0 && $gap <= 2 * $macros(halo_y)} [format "[$inst getName] %.2f um off the spine's $edge edge" $gap]
      check {[$box xMin] >= $column_left && [$box xMax] <= $column_right} "[$inst getName] inside the column"
    }
  }

  # Keep-outs: no cell on a bank or inside an SRAM's halo
  foreach inst [concat $banks $srams] {
    set box [$inst getBBox]
    set halo_x [expr {$inst in $srams ? round($macros(halo_x) * $dbu) : 0}]
    set halo_y [expr {$inst in $srams ? round($macros(halo_y) * $dbu) : 0}]
    set inside 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$box xMin] - $halo_x && [$cell_box xMin] < [$box xMax] + $halo_x
          && [$cell_box yMax] > [$box yMin] - $halo_y && [$cell_box yMin] < [$box yMax] + $halo_y} {
        incr inside
      }
    }
    check {$inside == 0} "$inside cells on [$inst getName] or inside its halo"
  }

  # Pins: ingress at the spine's west end, egress at its east end, on the side layers; the rest on
  # the column's north edge, with the clock in the middle
  set sides {}
  foreach port [pin_order $block $pins(west)] { dict set sides $port west }
  foreach port [pin_order $block $pins(east)] { dict set sides $port east }
  foreach port [concat [pin_order $block $pins(north_west)] $pins(north_clock) [pin_order $block $pins(north_east)]] {
    dict set sides $port north
  }
  set astray {}
  set north_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set side [expr {[dict exists $sides $name] ? [dict get $sides $name] : ""}]
    switch $side {
      west { set good [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top && $layer in $pins(side_layers)}] }
      east { set good [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top && $layer in $pins(side_layers)}] }
      north {
        set good [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $column_left && [$box xMax] <= $column_right && $layer eq $pins(north_layer)}]
        dict set north_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      default { set good 0 }
    }
    if {!$good} {
      lappend astray $name
    }
  }
  check {![llength $astray]} "[llength $astray] signal pins off their side, first [lindex $astray 0]"
  set clock_offset [expr {[dict exists $north_x $pins(north_clock)] ? abs([dict get $north_x $pins(north_clock)] - $middle_x) : $middle_x}]
  set nearer [llength [lmap {name x} $north_x { if {abs($x - $middle_x) >= $clock_offset} continue; set name }]]
  check {$nearer == 0} [format "$pins(north_clock) %.2f um from the middle, $nearer pins nearer" [um $clock_offset]]

  # Bank clock pins at about one distance from the middle of the spine
  set distances {}
  foreach inst $banks {
    set pin [[$inst findITerm $floorplan(bank_clock_pin)] getBBox]
    lappend distances [um [expr {hypot(([$pin xMin] + [$pin xMax]) / 2 - $middle_x, ([$pin yMin] + [$pin yMax]) / 2 - $middle_y)}]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$distances] - [tcl::mathfunc::min {*}$distances]}]
  check {$spread <= $floorplan(clock_pin_spread)} [format "bank clock pins %s um from the spine's middle" [join [lmap distance $distances { format %.1f $distance }] ", "]]
} else {
  # Outline: near-square, sized at the starting utilization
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
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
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
}

# Routing layers: the settings and the limits agree, no supply wire lies above the top supply layer,
# and over a hardened block only vertical layers are free, so no east-west route crosses it
set limits [read [open $::env(CHECK_LIMITS)]]
regexp {\mtop_layer\s*=\s*"(\w+)"} $limits -> limit_layer
if {![regexp {\mtop_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer]} {
  set supply_layer $limit_layer
}
check {[lindex [split $routing(signal) -] end] eq $limit_layer && $routing(top_layer) eq $limit_layer} "routing to $routing(signal), limit $limit_layer"
set top_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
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
check {$above == 0} "$above supply shapes above $supply_layer"
foreach master [lsort -unique [lmap inst $banks { $inst getMaster }]] {
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set free {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]} continue
    if {[$layer getName] ni $covered} {
      lappend free "[$layer getName] [$layer getDirection]"
    }
  }
  check {[llength $free] > 0 && [lsearch -all -inline -not $free "* VERTICAL"] eq {}} "free over [$master getName]: [join $free {, }]"
}

# Scan chains: each from its scan input through SI and QN to its own scan output, one clock each.
# Repair may have put buffers and inverters, clock inverters among them, between the stages, and
# they may share a net with functional logic, so every scan input and output port that a net reaches
# through them is collected, with the inversions on the way.
proc reach {net {inverted 0}} {
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
      lappend found {*}[reach [[$inst getFirstOutput] getNet] [expr {$inverted + [string match *INV $kind]}]]
    }
  }
  return $found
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
      set reached [reach $net]
      set next [lsearch -all -inline -index 0 $reached flop]
      set ends [lsearch -all -inline -exact -index 1 [lsearch -all -inline -index 0 $reached port] $scan_out]
      lassign {none "" 0} kind found inverted
      if {[llength $next] == 1} {
        lassign [lindex $next 0] kind found inverted
      } elseif {[llength $next] == 0 && [llength $ends] == 1} {
        lassign [lindex $ends 0] kind found inverted
      }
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
