# Bank settings with the pins on the wrong edge; check_floorplan must fail on it
source flow/sbm_bank.tcl
set pins(edge) top
