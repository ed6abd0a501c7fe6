# Pin placement: every port on the edge that faces the spine, in the order of the settings

set previous_stage 2_macros
source flow/open.tcl
source flow/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ordered [pin_order $block $pins(order)]

# Every signal port exactly once
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $ordered] ne [lsort -unique $ordered] || [lsort $ordered] ne [lsort $signal_ports]} {
  error "pin order and ports differ: [llength $ordered] placed, [llength $signal_ports] ports"
}

# Tracks along the edge, less those under the M5 supply straps that the grid will lay
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer $pins(layer)]
set grid [$block findTrackGrid $layer]
set clearance [expr {2 * [$layer getPitch]}]
set strap_width [expr {round((2 * $power(m5_width) + $power(m5_spacing)) * $dbu)}]
set strap_pitch [expr {round($power(m5_pitch) * $dbu)}]
set strap_start [expr {[$core xMin] + round($power(m5_offset) * $dbu)}]
set tracks {}
foreach x [$grid getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  set into_set [expr {($x - $strap_start) % $strap_pitch}]
  if {$into_set > $strap_width + $clearance && $into_set < $strap_pitch - $clearance} {
    lappend tracks $x
  }
}

# Spread evenly over those tracks
set count [llength $ordered]
if {[llength $tracks] < 2 * $count} {
  error "[llength $tracks] free tracks on the $pins(edge) edge for $count pins"
}
set die [$block getDieArea]
set edge_y [expr {$pins(edge) eq "bottom" ? [$die yMin] : [$die yMax]}]
set step [expr {double([llength $tracks]) / $count}]
# Each centre is given on the edge and moved inward by half the pin's length
suppress_message PPL 70
for {set index 0} {$index < $count} {incr index} {
  set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name [lindex $ordered $index] -layer $pins(layer) \
    -location [list [expr {double($x) / $dbu}] [expr {double($edge_y) / $dbu}]] -force_to_die_boundary
}

write_db $build_dir/3_pins.odb
