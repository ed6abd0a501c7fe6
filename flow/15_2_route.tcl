# Metal-only patch, step 2: route the nets that the patch touched, from new guides, around the
# wires that stay. Cells, fill and the clock tree stay where they are.

set previous_stage 15_1_patch
source flow/open.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_global_routing_layer_adjustment $routing(signal) $routing(adjustment)

set channel [open $build_dir/eco/touched_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

proc route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set drc $reports/15_route_drc.rpt
detailed_route -output_drc $drc -top_routing_layer $routing(top_layer)
for {set pass 2} {[route_violations $drc] > 0 && $pass <= 3} {incr pass} {
  puts "detailed route: [route_violations $drc] violations left, pass $pass"
  detailed_route -output_drc $drc -top_routing_layer $routing(top_layer)
}
if {[route_violations $drc] > 0} {
  error "detailed route: [route_violations $drc] violations left (see $drc)"
}

# Antenna diodes would be new cells: a violation on the new wires stops the stage
if {[check_antennas -report_file $reports/15_antennas.rpt]} {
  error "antenna violations on the patched routes (see $reports/15_antennas.rpt)"
}

# Fill where the patch took it away for new cells
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill(cells)} {
    set filled 1
    break
  }
}
if {!$filled} {
  filler_placement $fill(cells)
  check_placement
  global_connect
}

write_db $build_dir/15_2_route.odb
