# Fill of the routed layout

set previous_stage 12_detail_route
source flow/open.tcl

filler_placement $fill(cells)
check_placement
global_connect

write_db $build_dir/13_fill.odb
