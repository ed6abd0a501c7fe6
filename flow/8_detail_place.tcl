# Detailed placement with design and timing repair

set previous_stage 7_scan_stitch
source flow/open.tcl

set_routing_layers -signal $routing(signal) -clock $routing(clock)
estimate_parasitics -placement

# Ports get a buffer each, so that the block's views see one cell behind every pin
buffer_ports -inputs -outputs

# Functional mode holds scan_en at 0, which hides its net from repair. The hold is lifted while
# slew and load are repaired, so that the enable gets its buffer tree.
unset_case_analysis [get_ports $scan(enable)]
repair_design
set_case_analysis 0 [get_ports $scan(enable)]

repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max -digits 1 > $reports/8_detail_place.rpt
report_tns -digits 1 >> $reports/8_detail_place.rpt
report_design_area >> $reports/8_detail_place.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/8_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_limits.rpt

write_db $build_dir/8_detail_place.odb
write_def $build_dir/8_detail_place.def
write_verilog $build_dir/8_detail_place.v
