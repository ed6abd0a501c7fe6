# Fill and the final layout: database, DEF and netlist for sign-off and the level above

set previous_stage 12_detail_route
source flow/open.tcl

filler_placement $fill(cells)
check_placement
global_connect

write_db $build_dir/13_fill.odb
set final $build_dir/final
file mkdir $final
write_def $final/$design.def
write_verilog -remove_cells [concat $fill(cells) $kit_tap_cell] $final/$design.v
