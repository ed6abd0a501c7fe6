# Inputs of the functional patch: the base layout's netlist, and every cell with its master, place
# in um and whether its outputs are free (a spare not yet used)

set previous_stage base
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/eco
write_verilog -remove_cells [concat $fill(cells) $kit_tap_cell] $build_dir/eco/base.v

set places [open $build_dir/eco/places.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in [concat $fill(cells) $kit_tap_cell]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  lassign [$inst getLocation] x y
  puts $places [format "%s %s %.3f %.3f %d" [string map {\\ {}} [$inst getName]] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $free]
}
close $places
