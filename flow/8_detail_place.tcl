# Detailed placement with design and timing repair

set previous_stage 7_scan_stitch
source flow/open.tcl

set_routing_layers -signal $routing(signal) -clock $routing(clock)
estimate_parasitics -placement

# Planned long runs (doc/plan.rst, long runs of the spine) keep to their layers. The layout tool's
# command for a net's layers stands in the hooks.
if {[info exists place(long_runs)]} {
  source $::env(LAYOUT_HOOKS)
  set block [ord::get_db_block]
  set report [open $build_dir/reports/long_runs.rpt w]
  foreach {name pattern pin layers} $place(long_runs) {
    set nets {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential]} continue
      if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
    if {![llength $nets]} {
      error "long run $name: no register matches $pattern"
    }
    route_on_layers $nets $layers
    puts $report [format "%-12s %5d nets on %s" $name [llength $nets] $layers]
  }
  close $report
}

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
