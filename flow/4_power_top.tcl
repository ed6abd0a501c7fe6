# Power grid: the cells' rails and straps, an M7 to M9 mesh over the whole die, and the drops onto the banks' M6 pins

set previous_stage 3_pins
source flow/open.tcl

# Taps and end caps. tapcell cuts the rows again, so it gets the macro halos too.
tapcell -distance $power(tap_distance) -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macros(halo_x) -halo_width_y $macros(halo_y)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: the bank's stack for the cells, then the mesh, whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $power(m5_width) -spacing $power(m5_spacing) \
  -pitch $power(m5_pitch) -offset $power(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $power(m6_width) -spacing $power(m6_spacing) \
  -pitch $power(m6_pitch) -offset $power(m6_offset)
foreach layer {m7 m8 m9} {
  set spacing [expr {$power(${layer}_pitch) / 2 - $power(${layer}_width)}]
  add_pdn_stripe -grid core -layer [string toupper $layer] -width $power(${layer}_width) -spacing $spacing \
    -pitch $power(${layer}_pitch) -offset $power(${layer}_offset)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $power(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $power(m8_m9_cut_pitch)

# Banks: the mesh's M7 straps cross their M6 supply pins, and only the vias are added
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $block_cells -grid_over_boundary
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $power(m6_m7_cut_pitch)

# Top SRAMs: denser M5 straps of their own, placed from the outline to land on the M4 supply bars
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_cells -halo $power(macro_halo)
add_pdn_stripe -grid srams -layer M5 -width $power(m5_width) -spacing $power(m5_spacing) \
  -pitch $power(sram_m5_pitch) -offset $power(sram_m5_offset)
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Bumps: each rail's pads on its own grid, centred on the die, VSS half a pitch off VDD both ways.
# Each pad becomes points on the M9 straps of its net that run under it, so that sign-off and the
# grid analysis feed the mesh over the pad's width and not at one point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set half_pad [expr {$power(bump_pad) / 2}]
set sources {}
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [lmap value [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] { expr {double($value) / $dbu} }]
      }
    }
  }
  set points {}
  set pads 0
  set first_x [expr {$middle_x + $shift * $power(bump_pitch) - ceil($middle_x / $power(bump_pitch)) * $power(bump_pitch)}]
  set first_y [expr {$middle_y + $shift * $power(bump_pitch) - ceil($middle_y / $power(bump_pitch)) * $power(bump_pitch)}]
  for {set x $first_x} {$x + $half_pad <= double([$core xMax]) / $dbu} {set x [expr {$x + $power(bump_pitch)}]} {
    if {$x - $half_pad < double([$core xMin]) / $dbu} continue
    for {set y $first_y} {$y + $half_pad <= double([$core yMax]) / $dbu} {set y [expr {$y + $power(bump_pitch)}]} {
      if {$y - $half_pad < double([$core yMin]) / $dbu} continue
      set under 0
      foreach strap $straps {
        lassign $strap left right bottom top
        set strap_x [expr {($left + $right) / 2}]
        if {abs($strap_x - $x) > $half_pad} continue
        foreach offset $power(bump_points) {
          set point_y [expr {$y + $offset}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [list $strap_x $point_y]
            incr under
          }
        }
      }
      if {!$under} {
        error "the $net bump at $x $y has no M9 strap under its pad"
      }
      incr pads
    }
  }
  dict set sources $net $points
  puts "$net: $pads bumps, [llength $points] source points"

  set vsrc [open $build_dir/reports/bumps_$net.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, %.3f, %s" {*}$point $power(m9_width) [expr {$net eq "VDD" ? $power(supply_volts) : 0}]]
  }
  close $vsrc
}

# The same points for sign-off, as a file that its configuration includes
set toml [open $build_dir/reports/bumps.toml w]
puts $toml "# Bump source points of sbm_top on the M9 straps, written by flow/4_power_top.tcl; make bumps-top copies them"
puts $toml "\[power\]"
dict for {net points} $sources {
  puts $toml "sources.$net = \["
  foreach point $points {
    puts $toml [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
  }
  puts $toml "\]"
}
close $toml

write_db $build_dir/4_power.odb
