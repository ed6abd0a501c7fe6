# Clock tree of the top: both clocks through the root gates, the banks by their own insertion delay,
# and the top's SRAMs clocked ahead of their registers

set previous_stage 8_detail_place
source flow/open.tcl
source flow/clocks.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { rise_arrival $pin }]] / [llength $pins]}
}

# Every port sits behind a buffer of its own. Placement repair can bypass the buffer of an input
# with a light load, so a bypassed port gets one again, and its net is kept from later repairs.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} continue
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength $cells] || ([llength $cells] == 1 && [regexp {^(BUF|HB)} [lindex $cells 0]])} continue
  set port [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  puts "port [$bterm getName] reaches [join $cells {, }] with no buffer of its own"
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] { sta::db_to_sta_pin $iterm }]
    insert_buffer -buffer_cell $place(port_buffer) -load_pins $loads -buffer_name port_buffer_$port -net_name port_net_$port
  } else {
    insert_buffer -buffer_cell $place(port_buffer) -net [get_nets [$net getName]] -buffer_name port_buffer_$port -net_name port_net_$port
  }
  lappend port_nets [$net getName]
}
if {[llength $port_nets]} {
  set_dont_touch [get_nets $port_nets]
}

# The scan enable's tree came from placement, where its wires were estimated short. It is repaired
# again with a margin on slew, its hold in functional mode lifted so that repair sees its nets.
unset_case_analysis [get_ports $scan(enable)]
repair_design -slew_margin $cts(scan_enable_slew_margin)
set_case_analysis 0 [get_ports $scan(enable)]

# Later repairs see the enable as a constant and would shrink its buffers, so they are kept
set queue [list [[$block findBTerm $scan(enable)] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend queue [[$inst findITerm Y] getNet]
  }
}

# SRAM clock pins leave their nets before the tree is built, or the tree builder would clock the
# SRAMs far ahead of their registers. Each SRAM remembers the net of its own clock domain.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} continue
  set clock_pins {}
  set domain ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$domain ne "" && $net ne $domain} {
      error "[$inst getName] has its clock pins on two nets"
    }
    set domain $net
    lappend clock_pins $iterm
  }
  if {![llength $clock_pins]} {
    error "SRAM [$inst getName] has no connected clock pin"
  }
  dict set srams [$inst getName] [list $inst $domain [lmap iterm $clock_pins { [$iterm getMTerm] getName }]]
}
set sram_registers {}
dict for {name entry} $srams {
  lassign $entry inst domain clock_pin_names
  foreach pin $clock_pin_names {
    [$inst findITerm $pin] disconnect
  }
  # The reference files feed their own inputs through the update logic, so their own clock pins
  # are among the startpoints and are left out
  set registers [lmap pin [group_registers [list $inst]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} continue
    set pin
  }]
  dict set sram_registers $name $registers
}

# Registers behind a gate that also clocks SRAMs hang on a fixed delay at the gate, which the tree
# builder balances the free registers against. The SRAMs are tapped ahead of it after the tree is
# built, so the delay gives them their lead without a second gate.
dict for {name entry} $srams {
  set domain [lindex $entry 1]
  set driver [$domain getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set prefix register_clock_delay_[regsub -all {[^A-Za-z0-9_]} [$domain getName] _]
  if {[$block findInst ${prefix}_0] ne "NULL"} continue
  set gate [$driver getInst]
  lassign [$gate getLocation] gate_x gate_y
  set loads [lmap iterm [$domain getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set net $domain
  set index 0
  foreach master $cts(register_delay) {
    set delay [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$index]
    $delay setLocation $gate_x $gate_y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block [$delay getName]_output]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    set_dont_touch [get_cells [$delay getName]]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -max_skew $cts(max_skew) -no_gate_clones
estimate_parasitics -placement

# Nets of one clock domain: the domain's net and every net behind the tree's buffers below it,
# stopping at gates and registers
proc domain_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

# Arrival on a clock net, at its driver's output or at the port
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  rise_arrival [sta::db_to_sta_pin $driver]
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  lrange [$driver getAvgXY] 1 2
}

# The SRAMs of one clock domain share a buffer next to their clock pins. Its input is the domain
# net, among those within reach, that with the buffer's own delay comes closest to the lead over
# the registers that drive them.
set tap_distance [expr {round($cts(sram_tap_distance) * $dbu)}]
set domains {}
dict for {name entry} $srams {
  dict lappend domains [[lindex $entry 1] getName] $name
}
# The tree builder clocks a gate as a leaf, so a gate with a delay behind it moves up the tree by
# that delay: to the free net whose arrival comes closest to its leaf's less the delay. Its
# registers then arrive as before, and its output is early enough to clock the SRAMs.
set free_nets [domain_nets [[$block findBTerm $floorplan(bank_clock_pin)] getNet]]
dict for {domain_name members} $domains {
  set domain [$block findNet $domain_name]
  set prefix register_clock_delay_[regsub -all {[^A-Za-z0-9_]} $domain_name _]
  set last [$block findInst ${prefix}_[expr {[llength $cts(register_delay)] - 1}]]
  if {$last eq "NULL"} continue
  set clock_pin [[[$domain getFirstOutput] getInst] findITerm CLK]
  set delay [expr {[rise_arrival [sta::db_to_sta_pin [$last findITerm Y]]] - [net_arrival $domain]}]
  set target [expr {[rise_arrival [sta::db_to_sta_pin $clock_pin]] - $delay}]
  set best [lindex [lsort -real -index 0 [lmap net $free_nets {
    list [expr {abs([net_arrival $net] - $target)}] $net
  }]] 0 1]
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  puts [format "%s: gate clocked from %s, delay %.1f" $domain_name [$best getName] $delay]
}

set lead_rows {}
dict for {domain_name members} $domains {
  set domain [$block findNet $domain_name]
  set registers [lsort -unique [concat {*}[lmap name $members { dict get $sram_registers $name }]]]
  set target [expr {[mean_arrival $registers] - $cts(sram_lead)}]
  set clock_iterms {}
  foreach name $members {
    lassign [dict get $srams $name] inst domain clock_pin_names
    lappend clock_iterms {*}[lmap pin $clock_pin_names { $inst findITerm $pin }]
  }
  set pin_x [expr {[tcl::mathop::+ {*}[lmap iterm $clock_iterms { lindex [$iterm getAvgXY] 1 }]] / [llength $clock_iterms]}]
  set pin_y [expr {[tcl::mathop::+ {*}[lmap iterm $clock_iterms { lindex [$iterm getAvgXY] 2 }]] / [llength $clock_iterms]}]
  set bottom [tcl::mathfunc::min {*}[lmap name $members { [[$block findInst $name] getBBox] yMin }]]
  set top [tcl::mathfunc::max {*}[lmap name $members { [[$block findInst $name] getBBox] yMax }]]

  # A gated domain is tapped at its gate, ahead of the registers' delay. A copy of the gate would
  # serve too, but a cell that the RTL does not have leaves the SRAMs' clocks unproved against it.
  set tap_domain $domain
  set buffer_delay $cts(sram_buffer_delay)

  set candidates {}
  foreach net [domain_nets $tap_domain] {
    lassign [net_place $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set arrival [net_arrival $net]
    if {$arrival > $target} continue
    lappend candidates [list [expr {$distance > $tap_distance}] [expr {$target - $arrival}] $net $arrival $distance]
  }
  if {![llength $candidates]} {
    error "no net of $domain_name arrives before the target of $members"
  }
  set near [lmap candidate $candidates {
    if {[lindex $candidate 0] || [lindex $candidate 1] < $buffer_delay / 2} continue
    set candidate
  }]
  if {[llength $near]} {
    set candidates $near
  }

  # The buffer stands by the clock pins, just past the edge of the macros that they are nearest.
  # Below the macros it drove the reference unit's files through 33 um of their channel, up to pins
  # at their top edge: 70 ps of wire, a 164 ps slew at the pins, and the files clocked 29 ps after
  # their registers.
  set buffer_name sram_clock_[llength $lead_rows]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $cts(sram_buffers) 0]] $buffer_name]
  if {$top - $pin_y < $pin_y - $bottom} {
    set buffer_y [expr {$top + $row_height}]
  } else {
    set buffer_y [expr {$bottom - 2 * $row_height}]
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($buffer_y)}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${buffer_name}_output]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $clock_iterms {
    $iterm connect $sram_net
  }

  # A clock pin that the SRAM's model gives no check gets no clock arrival: each SRAM is timed at
  # the first of its pins that has one
  set tap_pin [$buffer findITerm A]
  $tap_pin connect $tap_domain
  estimate_parasitics -placement
  set sram_pins {}
  foreach name $members {
    lassign [dict get $srams $name] inst domain clock_pin_names
    foreach pin $clock_pin_names {
      if {![catch { rise_arrival [sta::db_to_sta_pin [$inst findITerm $pin]] }]} {
        dict set srams $name [list $inst $domain $clock_pin_names $pin]
        lappend sram_pins [sta::db_to_sta_pin [$inst findITerm $pin]]
        break
      }
    }
  }
  $tap_pin disconnect
  if {[llength $sram_pins] != [llength $members]} {
    error "no clock arrival at some SRAM of $members"
  }

  # Try the few taps whose arrival leaves the buffer the right delay, each with every size
  set tries {}
  set candidates [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {abs([lindex $candidate 1] - $buffer_delay)}] {*}$candidate
  }]]
  foreach candidate [lrange $candidates 0 7] {
    lassign $candidate order far need net arrival distance
    $tap_pin connect $net
    foreach master $cts(sram_buffers) {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set lead [expr {[mean_arrival $registers] - [mean_arrival $sram_pins]}]
      lappend tries [list [expr {abs($lead - $cts(sram_lead))}] $net $master $lead]
    }
    $tap_pin disconnect
  }
  lassign [lindex [lsort -index 0 -real $tries] 0] miss net master lead
  $tap_pin connect $net
  $buffer swapMaster [$db findMaster $master]
  set_dont_touch [get_cells $buffer_name]
  foreach name $members {
    lappend lead_rows [list $name $buffer_name [$net getName] $master $registers]
  }
  puts [format "%s: tap %s, %s, lead %.1f" $members [$net getName] $master $lead]
}

# The chains, stitched by location before the tree existed, are ordered on it: neighbours then share
# a leaf, where the skew between them is a few picoseconds and shift needs no hold buffer
order_chains_on_tree $block $build_dir/reports/scan_chains.rpt $build_dir/reports/scan_links.rpt

detailed_placement
check_placement
estimate_parasitics -placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc

# The egress units' gated branches gain more wire delay by routing than the spine's, and on global
# routes their registers came 35 to 39 ps after the spine's east return registers at SS. Every beat
# bit from the spine and every skid register behind the decoders' ready then took delay cells.
# Each such gate is moved up its own branch, judged on global routes, to the net that brings its
# registers closest to the spine's.
set_global_routing_layer_adjustment $routing(signal) $routing(adjustment)
global_route
estimate_parasitics -global_routing
set gate_rows {}
foreach {register_pattern reference_pattern} $cts(aligned_gates) {
  set reference [get_pins -of_objects [get_cells $reference_pattern] -filter "is_register_clock == 1"]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set gate_net [[$gate findITerm GCLK] getNet]
    set registers [get_pins -quiet -of_objects [get_nets [lmap net [domain_nets $gate_net] { $net getName }]] \
      -filter "is_register_clock == 1"]
    set names [lmap pin $registers { get_full_name $pin }]
    if {![llength [lsearch -all -glob $names $register_pattern]]} continue
    set lag [expr {[mean_arrival $registers] - [mean_arrival $reference]}]
    set start [$clock_pin getNet]
    set best [list [expr {abs($lag)}] $start $lag]
    set net $start
    while {$lag > 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      global_route
      estimate_parasitics -global_routing
      set moved [expr {[mean_arrival $registers] - [mean_arrival $reference]}]
      if {abs($moved) < [lindex $best 0]} {
        set best [list [expr {abs($moved)}] $net $moved]
      }
      if {$moved < 0} break
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    lappend gate_rows [format "gate %s  lag %5.1f  clocked from %s  lag now %5.1f" \
      [$gate getName] $lag [[lindex $best 1] getName] [lindex $best 2]]
  }
}
estimate_parasitics -placement

# Reports: each SRAM's lead, each bank's clock pin against the spine registers that face it, and
# the trees
set reports $build_dir/reports
set report [open $reports/9_clock_tree.rpt w]
foreach row $lead_rows {
  lassign $row name buffer_name net master registers
  set count [llength $registers]
  set inst [$block findInst $name]
  set register_mean [mean_arrival $registers]
  set pin [lindex [dict get $srams $name] 3]
  set arrival [rise_arrival [sta::db_to_sta_pin [$inst findITerm $pin]]]
  puts $report [format "SRAM %s  registers %4d  their mean %6.1f  SRAM %6.1f  lead %5.1f  %s on %s" \
    $name $count $register_mean $arrival [expr {$register_mean - $arrival}] $master $net]
}
foreach bank [lsort [dict keys $macros(banks)]] {
  set inst [$block findInst $bank]
  set pin [sta::db_to_sta_pin [$inst findITerm $floorplan(bank_clock_pin)]]
  set facing {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk ring_clk}} continue
    if {[$iterm isInputSignal]} {
      set found [get_fanin -to [sta::db_to_sta_pin $iterm] -startpoints_only]
    } else {
      set found [get_fanout -from [sta::db_to_sta_pin $iterm] -endpoints_only]
      set found [lmap data $found { get_pins -quiet -of_objects [get_cells -of_objects $data] -filter "is_clock == 1" }]
      set found [concat {*}$found]
    }
    foreach register $found {
      if {[get_property $register is_register_clock] && [get_property [get_cells -of_objects $register] ref_name] ne "sbm_bank"} {
        lappend facing $register
      }
    }
  }
  set facing [lsort -unique $facing]
  puts $report [format "bank %s  clock pin %6.1f  facing registers %4d  their mean %6.1f" \
    $bank [rise_arrival $pin] [llength $facing] [expr {[llength $facing] ? [mean_arrival $facing] : 0.0}]]
}
foreach row $gate_rows {
  puts $report $row
}
close $report
report_clock_skew -digits 1 >> $reports/9_clock_tree.rpt
report_clock_latency -digits 1 >> $reports/9_clock_tree.rpt
report_worst_slack -max -digits 1 >> $reports/9_clock_tree.rpt
report_tns -digits 1 >> $reports/9_clock_tree.rpt
report_worst_slack -min -digits 1 >> $reports/9_clock_tree.rpt
report_design_area >> $reports/9_clock_tree.rpt

write_db $build_dir/9_clock_tree.odb
