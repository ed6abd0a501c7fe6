# Clock tree: both clocks, the root clock gate kept, and the SRAM groups clocked ahead of their registers

set previous_stage 8_detail_place
source flow/open.tcl
source flow/clocks.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

proc place_buffer {name master x y input} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_output]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { rise_arrival $pin }]] / [llength $pins]}
}

# The tree builder would give the SRAMs a tree of their own, far ahead of the registers, so their
# clock pins are taken off before it runs and hung on a branch of their own after it
set groups [sram_groups $block]
set sram_net ""
dict for {index members} $groups {
  foreach inst $members {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$sram_net ne "" && $net ne $sram_net} {
      error "SRAMs on two clock nets, [$sram_net getName] and [$net getName]"
    }
    set sram_net $net
    $iterm disconnect
  }
}
set gate [[$sram_net getFirstOutput] getInst]
if {![string match ICG* [[$gate getMaster] getName]]} {
  error "the SRAM clock comes from [$gate getName], not from the root clock gate"
}
lassign [$gate getLocation] gate_x gate_y

# The registers behind the gate hang on a fixed delay, which the tree builder balances the free
# registers against. The SRAM branch starts ahead of it, so the delay sets the SRAMs' lead.
set gated_net [[$gate findITerm GCLK] getNet]
set loads [lmap iterm [$gated_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set net $gated_net
set index 0
foreach master $cts(register_delay) {
  set delay [place_buffer register_clock_delay_$index $master $gate_x $gate_y $net]
  set net [[$delay findITerm Y] getNet]
  set_dont_touch [get_cells [$delay getName]]
  incr index
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}

clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -max_skew $cts(max_skew) -no_gate_clones

# The channels between the SRAM pairs were kept clear through placement. From here on they take
# the SRAM clock buffers and the hold buffers of the SRAM inputs.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SRAM branch: a root buffer at the gate, a buffer at each channel's mouth that takes the clock up
# the channel, so that nothing drives a long wire into a heavy load, and one beside the clock pins
# that drives the pair. Each mouth buffer is sized for the group's lead over its registers.
set root [place_buffer sram_clock_root $cts(sram_root_buffer) $gate_x [expr {$gate_y + $row_height}] $gated_net]
set root_net [[$root findITerm Y] getNet]
set_dont_touch [get_cells sram_clock_root]
dict for {index members} $groups {
  set registers [group_registers $members]
  set clock_pins [lmap inst $members { $inst findITerm clk }]
  set xs [lmap iterm $clock_pins { lindex [$iterm getAvgXY] 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set pin_y [lindex [[lindex $clock_pins 0] getAvgXY] 2]
  set mouth_y [expr {[tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] yMin }]] - $row_height}]
  set mouth [place_buffer sram_clock_mouth_$index [lindex $cts(sram_mouth_buffers) 0] $x $mouth_y $root_net]
  set driver [place_buffer sram_clock_$index $cts(sram_pin_buffer) $x [expr {$pin_y - 2 * $row_height}] \
    [[$mouth findITerm Y] getNet]]
  foreach iterm $clock_pins {
    $iterm connect [[$driver findITerm Y] getNet]
  }
  set sram_pin [sta::db_to_sta_pin [lindex $clock_pins 0]]

  set misses {}
  foreach master $cts(sram_mouth_buffers) {
    $mouth swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $registers] - [rise_arrival $sram_pin]}]
    lappend misses [list [expr {abs($lead - $cts(sram_lead))}] $master]
    puts [format "SRAM group %d, mouth %s: lead %.1f" $index $master $lead]
  }
  $mouth swapMaster [$db findMaster [lindex [lsort -real -index 0 $misses] 0 1]]
  set_dont_touch [get_cells [list [$mouth getName] [$driver getName]]]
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

# Reports
set reports $build_dir/reports
set report [open $reports/9_clock_tree.rpt w]
dict for {index members} $groups {
  set registers [group_registers $members]
  set register_mean [mean_arrival $registers]
  set arrival [rise_arrival [sta::db_to_sta_pin [[lindex $members 0] findITerm clk]]]
  puts $report [format "SRAM group %d  registers %4d  their mean %6.1f  SRAM %6.1f  lead %5.1f  mouth %s" \
    $index [llength $registers] $register_mean $arrival [expr {$register_mean - $arrival}] \
    [[[$block findInst sram_clock_mouth_$index] getMaster] getName]]
}
close $report
report_clock_skew -digits 1 >> $reports/9_clock_tree.rpt
report_clock_latency -digits 1 >> $reports/9_clock_tree.rpt
report_worst_slack -max -digits 1 >> $reports/9_clock_tree.rpt
report_tns -digits 1 >> $reports/9_clock_tree.rpt
report_worst_slack -min -digits 1 >> $reports/9_clock_tree.rpt
report_design_area >> $reports/9_clock_tree.rpt

write_db $build_dir/9_clock_tree.odb
