# Repair after the tree: setup at the slow corner and hold at the fast one, port budgets from the tree

set previous_stage 9_clock_tree
set stage_corners {SS FF}
source flow/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc

# The functional constraints leave out the scan inputs' checks, but shift mode needs their hold,
# so they are timed here. Their setup from the scan ports, on the 3 ns shift budget, can't be met
# at the functional period and is left out.
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_false_path -setup -from [get_ports scan_in*]

# The top keeps to its side of the bank port budgets
if {$level eq "sbm_top"} {
  set budget_stage 10
  source flow/budgets.tcl
}

repair_timing -setup -setup_margin $repair(setup_margin)

# Hold, with the delay cells that the cell list otherwise bars
set before [lmap inst [$block getInsts] { $inst getName }]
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
estimate_parasitics -placement

# Reports
set reports $build_dir/reports
set added [lmap inst [$block getInsts] { if {[$inst getName] in $before} continue; set inst }]
set report [open $reports/10_hold_buffers.rpt w]
foreach inst $added {
  puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report
report_worst_slack -max -digits 1 > $reports/10_post_cts_repair.rpt
report_tns -digits 1 >> $reports/10_post_cts_repair.rpt
report_worst_slack -min -digits 1 >> $reports/10_post_cts_repair.rpt
report_tns -min -digits 1 >> $reports/10_post_cts_repair.rpt
report_design_area >> $reports/10_post_cts_repair.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/10_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/10_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_limits.rpt

write_db $build_dir/10_post_cts_repair.odb
