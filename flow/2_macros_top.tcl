# Macro placement: the banks in the core's corners against the spine, the top SRAMs on both edges of the spine

set previous_stage 1_floorplan
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Bank pins are on M5, so bank origins stay on the M5 pitch to keep every pin on a top track
set track_step [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]

# Banks
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $block_cells} continue
  set name [$inst getName]
  if {![dict exists $macros(banks) $name]} {
    error "bank $name has no place in the settings"
  }
  lassign [dict get $macros(banks) $name] side half orientation
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$side eq "west"} {
    set x [expr {ceil($core_left / $track_step) * $track_step}]
  } else {
    set x [expr {floor(($core_right - $width) / $track_step) * $track_step}]
  }
  set y [expr {$half eq "south" ? $core_bottom : $core_top - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $name
}
if {[lsort $placed] ne [lsort [dict keys $macros(banks)]]} {
  error "banks placed: $placed"
}

# The spine and the column lie between the banks
set spine_bottom [expr {double([[[$block findInst u_bank2] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[$block findInst u_bank0] getBBox] yMin]) / $dbu}]
set column_left [expr {double([[[$block findInst u_bank0] getBBox] xMax]) / $dbu}]
set column_right [expr {double([[[$block findInst u_bank1] getBBox] xMin]) / $dbu}]

# Top SRAMs, each kind in name order
set by_master {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_cells} {
    dict lappend by_master $master [$inst getName]
  }
}
foreach master [dict keys $by_master] {
  dict set by_master $master [lsort -dictionary [dict get $by_master $master]]
}

# Each row is centred in the column against its edge of the spine. The M4 pins lie on the 0.048 um
# track grid when the bottom edge does.
dict for {edge entries} $macros(sram_rows) {
  set row {}
  set row_width 0.0
  foreach {master orientation} $entries {
    if {![dict exists $by_master $master] || ![llength [dict get $by_master $master]]} {
      error "the SRAM rows ask for one $master more than the netlist holds"
    }
    set names [dict get $by_master $master]
    dict set by_master $master [lrange $names 1 end]
    set inst [$block findInst [lindex $names 0]]
    lappend row $inst $orientation
    set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set row_width [expr {$row_width + ([llength $row] / 2 - 1) * $macros(sram_channel)}]

  set x [expr {round((($column_left + $column_right) / 2 - $row_width / 2) / $track_step) * $track_step}]
  foreach {inst orientation} $row {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$edge eq "north"} {
      set y [expr {ceil(($spine_top + $macros(halo_y)) / $track_step) * $track_step}]
    } else {
      set y [expr {floor(($spine_bottom - $macros(halo_y) - $height) / $track_step) * $track_step}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $macros(sram_channel)}]
  }
}
dict for {master left} $by_master {
  if {[llength $left]} {
    error "$master instances without a place: $left"
  }
}

# Rows stop short of every macro
cut_rows -halo_width_x $macros(halo_x) -halo_width_y $macros(halo_y)

write_db $build_dir/2_macros.odb
