# Global routing, with setup and hold repaired on the routed estimates

set previous_stage 10_post_cts_repair
set stage_corners {SS FF}
source flow/open.tcl

set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_global_routing_layer_adjustment $routing(signal) $routing(adjustment)
set_wire_rc -clock -layer $cts(wire_layer)
set reports $build_dir/reports
global_route -congestion_report_file $reports/11_congestion.rpt
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc $sdc
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_false_path -setup -from [get_ports scan_in*]

# The top keeps to its side of the bank port budgets
if {$level eq "sbm_top"} {
  set budget_stage 11
  source flow/budgets.tcl
}

repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
unset_dont_use [get_lib_cells $repair(hold_cells)]
repair_timing -hold -hold_margin $repair(hold_margin)
set_dont_use [get_lib_cells $repair(hold_cells)]
detailed_placement
check_placement
if {$level eq "sbm_top"} {
  foreach reset $budget_resets {
    unset_path_exceptions {*}$reset
  }
}

# Route again over the repaired cells
global_route -congestion_report_file $reports/11_congestion.rpt
estimate_parasitics -global_routing
check_antennas -report_file $reports/11_antennas.rpt

# Reports
report_worst_slack -max -digits 1 > $reports/11_global_route.rpt
report_tns -digits 1 >> $reports/11_global_route.rpt
report_worst_slack -min -digits 1 >> $reports/11_global_route.rpt
report_tns -min -digits 1 >> $reports/11_global_route.rpt
report_design_area >> $reports/11_global_route.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/11_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/11_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_limits.rpt

write_db $build_dir/11_global_route.odb
