# Global placement, timing driven

set previous_stage 5_scan_swap
source flow/open.tcl

set_routing_layers -signal $routing(signal) -clock $routing(clock)
if {[info exists place(regions)] && [llength $place(regions)]} {
  source flow/regions.tcl
  make_regions [ord::get_db_block] $build_dir/reports/regions.rpt
}
global_placement -timing_driven -density $place(density)

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build_dir/reports/6_global_place.rpt
report_tns -digits 1 >> $build_dir/reports/6_global_place.rpt

write_db $build_dir/6_global_place.odb
write_def $build_dir/6_global_place.def
