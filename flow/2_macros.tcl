# Macro placement: the SRAMs in one row along the edge away from the pins, as mirrored pairs

set previous_stage 1_floorplan
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros in name order, so that consecutive names form the pair of one sub-bank
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set by_name [$inst getName] $inst
  }
}
set srams [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
set pair_count [expr {[llength $srams] / 2}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  lassign [lrange $srams [expr {2 * $pair}] [expr {2 * $pair + 1}]] left right
  if {[[$left findITerm {addr_in[0]}] getNet] ne [[$right findITerm {addr_in[0]}] getNet]} {
    error "[$left getName] and [$right getName] share no address, so they are no pair"
  }
}
set macro_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

# The pairs fill the core's width, backs abutting, so the space left over becomes the channels
set channel [expr {($core_right - $core_left) / $pair_count - 2 * $macro_width}]
if {$channel < $floorplan(min_channel)} {
  error "macro channel of $channel um is under $floorplan(min_channel) um"
}

# The M4 pins lie 0.060 um above multiples of 0.288 um, so a bottom edge on the 0.048 um track grid
# puts every pin on a track
set track_step 0.048
if {$macros(edge) eq "top"} {
  set macro_bottom [expr {floor(($core_top - $macro_height) / $track_step) * $track_step}]
} else {
  set macro_bottom [expr {ceil($core_bottom / $track_step) * $track_step}]
}

# The left macro is mirrored (MY), so that its pins face right into the channel
set pitch [expr {($core_right - $core_left) / $pair_count}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  lassign [lrange $srams [expr {2 * $pair}] [expr {2 * $pair + 1}]] left right
  set x_left [expr {round(($core_left + $pair * $pitch) * $dbu) / double($dbu)}]
  set x_right [expr {round(($core_left + $pair * $pitch + $macro_width + $channel) * $dbu) / double($dbu)}]
  place_macro -macro_name [$left getName] -location [list $x_left $macro_bottom] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $x_right $macro_bottom] -orientation R0 -exact
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
}

# Halos: rows stop short of each macro, leaving the channels' middle and the space towards the pins
# for cells
cut_rows -halo_width_x $macros(halo_x) -halo_width_y $macros(halo_y)

# Channels keep room for the hold buffers that the SRAM inputs will need after the clock tree. The
# blockage leaves out the halos, and the end caps that the power stage puts at each row's ends
# (twice their width, for the rows' snapping to the site grid).
set end_cap [expr {double([[[ord::get_db] findMaster $kit_tap_cell] getWidth]) / $dbu}]
set inset [expr {$macros(halo_x) + 2 * $end_cap}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set left [[lindex $srams [expr {2 * $pair}]] getBBox]
  set right [[lindex $srams [expr {2 * $pair + 1}]] getBBox]
  create_blockage -max_density $macros(channel_density) -region [list \
    [expr {double([$left xMax]) / $dbu + $inset}] [expr {double([$left yMin]) / $dbu + $macros(halo_y)}] \
    [expr {double([$right xMin]) / $dbu - $inset}] [expr {double([$right yMax]) / $dbu}]]
}

write_db $build_dir/2_macros.odb
