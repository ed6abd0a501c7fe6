# Pin placement: ingress at the spine's west end, egress at its east end, the rest on the column's north edge

set previous_stage 2_macros
source flow/open.tcl
source flow/pins.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set inset [expr {round($pins(inset) * $dbu)}]

# The spine and the column lie between the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_cells} {
    lappend banks [$inst getBBox]
  }
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [tcl::mathfunc::max {*}[lmap box $banks { expr {[$box yMax] < $middle_y ? [$box yMax] : [$die yMin]} }]]
set spine_top [tcl::mathfunc::min {*}[lmap box $banks { expr {[$box yMin] > $middle_y ? [$box yMin] : [$die yMax]} }]]
set column_left [tcl::mathfunc::max {*}[lmap box $banks { expr {[$box xMax] < $middle_x ? [$box xMax] : [$die xMin]} }]]
set column_right [tcl::mathfunc::min {*}[lmap box $banks { expr {[$box xMin] > $middle_x ? [$box xMin] : [$die xMax]} }]]

# Every signal port exactly once
set west [pin_order $block $pins(west)]
set east [pin_order $block $pins(east)]
set north_west [pin_order $block $pins(north_west)]
set north_east [pin_order $block $pins(north_east)]
set ordered [concat $west $east $north_west $pins(north_clock) $north_east]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $ordered] ne [lsort -unique $ordered] || [lsort $ordered] ne [lsort $signal_ports]} {
  error "pin order and ports differ: [llength $ordered] placed, [llength $signal_ports] ports"
}

# Free tracks of a layer between two coordinates across the edge, less those within two pitches of
# a supply strap that the grid will lay on that layer
proc free_tracks {layer low high} {
  global block dbu power core
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set clearance [expr {2 * [$layer getPitch]}]
  set name [string tolower [$layer getName]]
  if {[info exists power(${name}_width)]} {
    set strap_width [expr {round((2 * $power(${name}_width) + $power(${name}_spacing)) * $dbu)}]
    set strap_pitch [expr {round($power(${name}_pitch) * $dbu)}]
    set strap_start [expr {($horizontal ? [$core yMin] : [$core xMin]) + round($power(${name}_offset) * $dbu)}]
  }
  set tracks {}
  foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    if {$position < $low || $position > $high} continue
    if {[info exists strap_pitch]} {
      set into_set [expr {($position - $strap_start) % $strap_pitch}]
      if {$into_set <= $strap_width + $clearance || $into_set >= $strap_pitch - $clearance} continue
    }
    lappend tracks $position
  }
  return $tracks
}

# Pins spread evenly over a list of {position layer} slots, in order
suppress_message PPL 70
proc spread {ports slots edge} {
  global die dbu
  set count [llength $ports]
  if {[llength $slots] < 2 * $count} {
    error "[llength $slots] free tracks on the $edge edge for $count pins"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
    switch $edge {
      west { set location [list [$die xMin] $position] }
      east { set location [list [$die xMax] $position] }
      north { set location [list $position [$die yMax]] }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -force_to_die_boundary \
      -location [lmap value $location { expr {double($value) / $dbu} }]
  }
}

# Spine ends: the horizontal layers' tracks together, from north to south
set slots {}
foreach name $pins(side_layers) {
  set layer [$tech findLayer $name]
  foreach y [free_tracks $layer [expr {$spine_bottom + $inset}] [expr {$spine_top - $inset}]] {
    lappend slots [list $y $name]
  }
}
set slots [lsort -integer -decreasing -index 0 $slots]
spread $west $slots west
spread $east $slots east

# Column's north edge: the clock on the track nearest the middle, the other groups each side of it
set layer [$tech findLayer $pins(north_layer)]
set tracks [free_tracks $layer [expr {$column_left + $inset}] [expr {$column_right - $inset}]]
set nearest [lindex [lsort -integer -index 1 [lmap x $tracks { list $x [expr {abs($x - $middle_x)}] }]] 0 0]
set clock_index [lsearch $tracks $nearest]
place_pin -pin_name $pins(north_clock) -layer $pins(north_layer) -force_to_die_boundary \
  -location [list [expr {double($nearest) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
spread $north_west [lmap x [lrange $tracks 0 [expr {$clock_index - 4}]] { list $x $pins(north_layer) }] north
spread $north_east [lmap x [lrange $tracks [expr {$clock_index + 4}] end] { list $x $pins(north_layer) }] north

write_db $build_dir/3_pins.odb
