# Floorplan: the outline from the bank outline, two banks each side of the spine and of the middle column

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

# Synthesized content: the hardened banks, the top's SRAMs and its own cells
set bank_master ""
set bank_count 0
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] in $block_cells} {
    set bank_master $master
    incr bank_count
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$bank_count != 4} {
  error "the netlist holds $bank_count banks, not four"
}
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Spine and middle column on the row and site grids
set spine [expr {round($floorplan(spine_height) / $row_height) * $row_height}]
set column [expr {round($floorplan(column_width) / $site_width) * $site_width}]
set core_width [expr {2 * $bank_width + $column}]
set core_height [expr {2 * $bank_height + $spine}]
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_tracks

# Report
set free_area [expr {$core_width * $core_height - 4 * $bank_width * $bank_height}]
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "%-32s %10.3f x %.3f um" "bank outline" $bank_width $bank_height]
puts $report [format "%-32s %10.3f um" "spine height" $spine]
puts $report [format "%-32s %10.3f um" "middle column width" $column]
puts $report [format "%-32s %10.3f um" "core height, 2 banks + spine" $core_height]
puts $report [format "%-32s %10.3f um" "core width, 2 banks + column" $core_width]
puts $report [format "%-32s %10.3f um" "core margin" $margin]
puts $report [format "%-32s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-32s %10.3f" "aspect ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-32s %10d" "standard cells" $cell_count]
puts $report [format "%-32s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-32s %10d" "top macros" $macro_count]
puts $report [format "%-32s %10.1f um2" "top macro area" $macro_area]
puts $report [format "%-32s %10.1f um2" "core area outside the banks" $free_area]
puts $report [format "%-32s %10.3f" "utilization outside the banks" [expr {($cell_area + $macro_area) / $free_area}]]
close $report

write_db $build_dir/1_floorplan.odb
