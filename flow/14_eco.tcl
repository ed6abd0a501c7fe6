# Timing ECO on the filled layout, and the final database, DEF and netlist

set previous_stage 13_fill
set stage_corners {SS FF}
source flow/open.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_extraction_rules_file $kit_dir/rcx_patterns.rules

# Scenes. The functional mode keeps the session's corners, and shift mode gets a scene at each
# corner too. Every scene must exist before extraction, because a scene made later is timed
# without the extracted wires.
set scenes {}
foreach stage_corner $stage_corners {
  dict set scenes "func $stage_corner" $stage_corner
}
set_mode func
set_mode shift
foreach stage_corner $stage_corners {
  set libs [concat [kit_cell_libs $stage_corner] [kit_macro_libs $macro_cells]]
  if {[dict exists $block_libs $stage_corner]} {
    lappend libs {*}[dict get $block_libs $stage_corner]
  }
  define_scene shift_$stage_corner -mode shift -liberty $libs
  dict set scenes "shift $stage_corner" shift_$stage_corner
}

# Constraints of each mode, read with the mode that the file selects. A test case adds its own
# constraints to each mode here.
extract_parasitics -for_timing
set ::clock_tree_built 1
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  set_mode $mode
  read_sdc $sdc
  if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
    source $::env(ECO_CASE)
  }
}

# Setup and hold of every scene: worst slack, total negative slack and failing endpoints, and the
# failing endpoints of all scenes together. A hold endpoint fails under the level's hold target, the
# margin that the repair aims for, because sign-off's extraction reads hold below this stage's
# (repair(eco_hold_target) in the level's settings says by how much).
set hold_target $repair(eco_hold_target)
proc slack_rows {} {
  set rows {}
  dict for {name scene} $::scenes {
    set row {}
    foreach side {max min} limit [list 0 $::hold_target] {
      set failing 0
      foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < $limit} {
          incr failing
        }
      }
      lappend row [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene] $failing
    }
    dict set rows $name $row
  }
  return $rows
}
proc failing {rows} {
  tcl::mathop::+ {*}[lmap row [dict values $rows] { expr {[lindex $row 2] + [lindex $row 5]} }]
}

set before [slack_rows]
set failing_before [failing $before]

# The layout as it stands, to find what the repair changes
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::fill(cells)} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_state]
set pins_before [net_pins]
set resized {}
set added {}
set removed {}
set touched_nets {}

if {$failing_before > 0} {
  remove_fillers
  set_global_routing_layer_adjustment $routing(signal) $routing(adjustment)
  global_route -start_incremental

  # Setup by sizing and buffering alone. No cell moves and the clock tree stays as built, so only
  # new and resized cells need a place. The margin keeps repaired ends clear of what rerouting and
  # extraction change.
  set setup_margin 5
  repair_timing -setup -setup_margin $setup_margin -sequence {size buffer vt_swap} -skip_last_gasp

  # Hold: a delay cell ahead of each endpoint under the target, and another in each of up to three
  # more rounds where it is still short, aiming 2 ps past the target for what the new wires
  # change. The resizer's own hold repair put 1,156 buffers into the
  # top for one endpoint 0.03 ps short, which took its hold buffers over 10% of the cell area. An
  # endpoint whose setup can't take the cell's delay, or an output port, is left for the report.
  set hold_aim [expr {$hold_target + 2.0}]
  unset_dont_use [get_lib_cells $repair(eco_hold_cell)]
  for {set round 1} {$round <= 4} {incr round} {
    set hold_short {}
    dict for {name scene} $scenes {
      foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_aim \
        -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] >= $hold_aim} continue
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        dict set hold_short [get_full_name $pin] $pin
      }
    }
    set inserted 0
    dict for {pin_name pin} $hold_short {
      set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $repair(eco_hold_setup)} continue
      insert_buffer -buffer_cell $repair(eco_hold_cell) -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
      incr inserted
    }
    puts "ECO hold round $round: [dict size $hold_short] endpoints under $hold_aim ps, $inserted delay cells"
    if {!$inserted} break
  }
  set_dont_use [get_lib_cells $repair(eco_hold_cell)]

  # Legalise the new and resized cells around the others, which are locked where they stand
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # What changed: cells by master and place, nets by their pins and by the cells on them
  set cells_after [cell_state]
  set pins_after [net_pins]
  set touched_cells {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict set added $name [lindex $state 0]
      lappend touched_cells $name
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict set resized $name "[lindex $old 0] [lindex $state 0]"
    }
    if {$old ne $state} {
      lappend touched_cells $name
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict set removed $name [lindex $state 0]
    }
  }
  dict for {name connected} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $connected} {
      dict set touched_nets $name 1
    }
  }
  foreach name $touched_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] 1
      }
    }
  }

  # Route the changed nets again, from their new guides, and the antennas as in detailed routing
  foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/14_route_drc.rpt -top_routing_layer $routing(top_layer)
  if {[check_antennas -report_file $reports/14_antennas.rpt]} {
    repair_antennas
    detailed_route -output_drc $reports/14_route_drc.rpt -top_routing_layer $routing(top_layer)
    check_antennas -report_file $reports/14_antennas.rpt
  }
  set channel [open $reports/14_route_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$left > 0} {
    error "ECO: $left routing violations left (see $reports/14_route_drc.rpt)"
  }

  filler_placement $fill(cells)
  check_placement
  global_connect
  extract_parasitics -for_timing
}

set after [slack_rows]
set failing_after [failing $after]

# Report: the verdict, the changes, and slack before and after in ps for every mode and corner
if {$failing_before == 0} {
  set verdict "NO CHANGE, no endpoint fails setup, or hold by the $hold_target ps target, in either mode at [join $stage_corners { or }]"
} elseif {$failing_after == 0} {
  set verdict "REPAIRED, $failing_before failing endpoints before and 0 after"
} else {
  set verdict "FAILING, $failing_before failing endpoints before and $failing_after after"
}
set lines [list "ECO $design: $verdict"]
lappend lines "changes: [dict size $resized] cells resized, [dict size $added] buffers added,\
  [dict size $removed] cells removed, [dict size $touched_nets] nets rerouted"
lappend lines ""
lappend lines [format "%-6s %-6s %-6s %10s %10s %8s %10s %10s %8s" mode corner check \
  "WNS before" "TNS before" failing "WNS after" "TNS after" failing]
dict for {name scene} $scenes {
  lassign $name mode stage_corner
  foreach kind {setup hold} offset {0 3} {
    set old [lrange [dict get $before $name] $offset $offset+2]
    set new [lrange [dict get $after $name] $offset $offset+2]
    lappend lines [format "%-6s %-6s %-6s %+10.1f %10.1f %8d %+10.1f %10.1f %8d" $mode $stage_corner $kind {*}$old {*}$new]
  }
}
set report [open $reports/14_eco.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

set report [open $reports/14_eco_changes.rpt w]
dict for {name masters} $resized {
  puts $report "resized $name [join $masters { to }]"
}
dict for {name master} $added {
  puts $report "added $name $master"
}
dict for {name master} $removed {
  puts $report "removed $name $master"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "rerouted $name"
}
close $report

write_db $build_dir/14_eco.odb
set final $build_dir/final
file mkdir $final
write_def $final/$design.def
write_verilog -remove_cells [concat $fill(cells) $kit_tap_cell] $final/$design.v
