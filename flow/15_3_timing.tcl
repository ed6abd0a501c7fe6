# Patch, step 3: timing of the patched layout in both modes at SS and FF, the setup repair where the
# patch may add cells, and the final database, DEF and netlist. A failing endpoint left stops the
# stage.

set previous_stage 15_2_route
set stage_corners {SS FF}
source flow/open.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_extraction_rules_file $kit_dir/rcx_patterns.rules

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
extract_parasitics -for_timing
set ::clock_tree_built 1
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  set_mode $mode
  read_sdc $sdc
}

# Worst setup and hold of every scene, against the hold target that the ECO stage keeps
set hold_target $repair(eco_hold_target)
proc slack_table {} {
  set lines [list [format "%-6s %-6s %10s %10s %10s" mode corner setup hold "hold target"]]
  set failing 0
  dict for {name scene} $::scenes {
    lassign $name mode stage_corner
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    lappend lines [format "%-6s %-6s %+10.1f %+10.1f %10.1f" $mode $stage_corner $setup $hold $::hold_target]
    if {$setup < 0 || $hold < $::hold_target} {
      incr failing
    }
  }
  return [list $failing $lines]
}
lassign [slack_table] failing lines
set before_lines $lines

# Setup repair where the patch may add cells (eco(add_cells)): threshold-voltage swaps, which keep
# every cell's footprint and place, and new buffers, legalized around the cells that stand. Fill
# goes for the new buffers and comes back after routing.
set repaired 0
if {$failing && $eco(add_cells)} {
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  # First the patch's own cells, sized and buffered while every base cell is held; then threshold
  # voltages of any cell, which keep footprints and places. The few cells of a patch weigh nothing
  # against the die, so the repair may spend area for slack.
  set_opt_config -area_per_period $eco(area_per_period)
  set held {}
  foreach inst [$block getInsts] {
    if {[string match eco_patch_cell_* [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  repair_timing -setup -setup_margin $eco(setup_margin) -sequence {size buffer}
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $eco(setup_margin) -sequence {vt_swap}

  # Cells on paths that still fail setup go from RVT to their LVT twin, of the same footprint, in
  # place: flip-flops too, which the repair's own swaps leave
  set swapped 0
  foreach round {1 2 3} {
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {![string match *_ASAP7_75t_R $master]} continue
        set twin [get_lib_cells -quiet */[string range $master 0 end-1]L]
        if {![llength $twin]} continue
        replace_cell $cell [lindex $twin 0]
        incr swapped
        incr changed
      }
    }
    puts "swap round $round: $changed cells on [llength $paths] failing paths to LVT"
    if {!$changed} break
  }

  # Hold: a delay cell ahead of each endpoint under the target at FF, in either mode, where its setup
  # has room, as the ECO stage of the base does
  set hold_aim [expr {$hold_target + 2.0}]
  unset_dont_use [get_lib_cells $repair(eco_hold_cell)]
  for {set round 1} {$round <= 3} {incr round} {
    set hold_short {}
    foreach scene [list [dict get $scenes "func FF"] [dict get $scenes "shift FF"]] {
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
      # The delay cell goes ahead of the endpoint, or, where its setup has no room, ahead of the
      # latest input pin on the short path whose setup has
      set target {}
      set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      if {![llength $setup_paths] || [get_property [lindex $setup_paths 0] slack] >= $repair(eco_hold_setup)} {
        set target $pin
      } else {
        set short [lindex [find_timing_paths -path_delay min -to $pin -scenes [dict get $scenes "func FF"]] 0]
        foreach point [lreverse [get_property $short points]] {
          set through [get_property $point pin]
          if {[get_full_name $through] eq $pin_name || [get_property $through direction] ne "input"} continue
          if {[get_property $through is_port]} break
          set through_paths [find_timing_paths -path_delay max -through $through -group_path_count 1]
          if {![llength $through_paths] || [get_property [lindex $through_paths 0] slack] >= $repair(eco_hold_setup)} {
            set target $through
            break
          }
        }
      }
      if {$target eq ""} continue
      insert_buffer -buffer_cell $repair(eco_hold_cell) -load_pins $target -buffer_name eco_hold -net_name eco_hold_net
      incr inserted
    }
    puts "hold round $round: [dict size $hold_short] endpoints under $hold_aim ps, $inserted delay cells"
    if {!$inserted} break
  }
  set_dont_use [get_lib_cells $repair(eco_hold_cell)]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]} continue
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc $reports/15_3_route_drc.rpt
  detailed_route -output_drc $drc -top_routing_layer $routing(top_layer)
  set channel [open $drc]
  set left [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$left > 0} {
    error "timing repair: $left routing violations left (see $drc)"
  }
  if {[check_antennas -report_file $reports/15_3_antennas.rpt]} {
    error "antenna violations after the timing repair (see $reports/15_3_antennas.rpt)"
  }
  filler_placement $fill(cells)
  check_placement
  global_connect
  extract_parasitics -for_timing
  lassign [slack_table] failing lines
}

# Paths through the patch's cells
set patch_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend patch_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      break
    }
  }
}
set report [open $reports/15_3_timing.rpt w]
puts $report "patch: [expr {$failing ? "FAILING" : "MET"}] in every mode at SS and FF, $repaired cells swapped or added by the repair"
puts $report "before the repair:"
puts $report [join $before_lines \n]
puts $report "after:"
puts $report [join $lines \n]
close $report
if {[llength $patch_pins]} {
  set_mode func
  report_checks -path_delay max -through [lindex $patch_pins 0] -group_path_count 3 -fields {fanout cap slew} \
    -digits 1 >> $reports/15_3_timing.rpt
  foreach pin $patch_pins {
    report_checks -path_delay max -through $pin -format end -digits 1 >> $reports/15_3_paths.rpt
  }
}
puts [join $lines \n]

write_db $build_dir/15_3_timing.odb
set final $build_dir/final
file mkdir $final
write_def $final/$design.def
write_verilog -remove_cells [concat $fill(cells) $kit_tap_cell] $final/$design.v
if {$failing} {
  error "patch: $failing scenes fail setup or the hold target (see $reports/15_3_timing.rpt)"
}
