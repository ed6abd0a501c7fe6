# Netlist of one level's database, written from that database so that the workload run simulates
# exactly the nets that the power analysis annotates

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(POWER_DB)
write_verilog -remove_cells [concat $fill(cells) $kit_tap_cell] $::env(POWER_NETLIST)
