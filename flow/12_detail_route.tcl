# Detailed routing, the antenna check and the routed timing

set previous_stage 11_global_route
set stage_corners {SS FF}
source flow/open.tcl

set reports $build_dir/reports
set_routing_layers -signal $routing(signal) -clock $routing(clock)

proc route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# The router can give up on a few pins beside the register files' obstructions. Another pass,
# which starts from its own wires, has cleared them, so up to two more are run before the stage
# fails.
proc route_clean {reports} {
  global routing
  set drc $reports/12_route_drc.rpt
  detailed_route -output_drc $drc -top_routing_layer $routing(top_layer)
  for {set pass 2} {[route_violations $drc] > 0 && $pass <= 3} {incr pass} {
    puts "detailed route: [route_violations $drc] violations left, pass $pass"
    detailed_route -output_drc $drc -top_routing_layer $routing(top_layer)
  }
  if {[route_violations $drc] > 0} {
    error "detailed route: [route_violations $drc] violations left after three passes (see $drc)"
  }
}
route_clean $reports

# Antennas, repaired and routed again only where the check finds any
if {[check_antennas -report_file $reports/12_antennas.rpt]} {
  repair_antennas
  route_clean $reports
  check_antennas -report_file $reports/12_antennas.rpt
}

# Timing on extracted parasitics
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc $sdc
report_worst_slack -max -digits 1 > $reports/12_detail_route.rpt
report_tns -digits 1 >> $reports/12_detail_route.rpt
report_worst_slack -min -digits 1 >> $reports/12_detail_route.rpt
report_tns -min -digits 1 >> $reports/12_detail_route.rpt
report_design_area >> $reports/12_detail_route.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/12_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/12_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_limits.rpt

write_db $build_dir/12_detail_route.odb
