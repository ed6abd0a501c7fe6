# Floorplan: a near-square core from the synthesized area

source flow/open.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc
source $kit_rc
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $kit_site]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Synthesized area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_width 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set area [expr {$width * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {$macro_width + $width}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Core at the starting utilization, square unless the macro row with its channels needs more width
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set square_side [expr {sqrt($core_area)}]
set row_width [expr {$macro_width + $macro_count / 2 * $floorplan(min_channel)}]
set core_width [expr {ceil(max($square_side, $row_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_tracks

# Report
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "%-32s %10d" "standard cells" $cell_count]
puts $report [format "%-32s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-32s %10d" "macros" $macro_count]
puts $report [format "%-32s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-32s %10.2f" "starting utilization" $floorplan(utilization)]
puts $report [format "%-32s %10.1f um2" "core area needed" $core_area]
puts $report [format "%-32s %10.2f um" "side of that square" $square_side]
puts $report [format "%-32s %10.2f um" "macro row at least" $row_width]
puts $report [format "%-32s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-32s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-32s %10.3f" "utilization of the core" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $build_dir/1_floorplan.odb
