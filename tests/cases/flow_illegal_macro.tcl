# One SRAM moved half across its neighbour; the stage checks must find the overlap
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
lassign [[lindex $srams 1] getOrigin] x y
[lindex $srams 0] setPlacementStatus PLACED
[lindex $srams 0] setOrigin [expr {$x + 4000}] $y
[lindex $srams 0] setPlacementStatus FIRM
