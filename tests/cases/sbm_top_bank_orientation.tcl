# Top settings that want the south-west bank unmirrored; check_floorplan must fail on it
source flow/sbm_top.tcl
dict set macros(banks) u_bank2 {west south R0}
