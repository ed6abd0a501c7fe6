# Static IR drop of a level's grid from one stage's database, fed at its bumps, with the macro powers of the specification

set previous_stage $::env(STAGE)
source flow/open.tcl

set_routing_layers -signal $routing(signal) -clock $routing(clock)
estimate_parasitics -placement
set_layer_rc -layer M8 -resistance $power(m8_resistance)
set_layer_rc -layer M9 -resistance $power(m9_resistance)

# Macro powers in mW, as the levels' limits give them
proc macro_mw {limits} {
  set figures {}
  set source [open $limits]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master mw]} {
      dict set figures $master $mw
    }
  }
  close $source
  return $figures
}
set top_mw [macro_mw signoff/$design.limits.toml]

# A hardened block draws its own cells' power, which its views record, and its macros at their figures
set grid_dir $build_dir/grid
file mkdir $grid_dir
set report [open $grid_dir/ir_$corner.rpt w]
puts $report "Instance powers set for the analysis, mW"
set block [ord::get_db_block]
set total_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $block_cells} {
    set block_mw [macro_mw signoff/$master.limits.toml]
    set source [open [file join [file dirname $build_dir] $master views ${master}_power_$corner.txt]]
    set mw 0.0
    foreach line [split [read $source] \n] {
      if {[regexp {^cells_w (\S+)} $line -> watts]} {
        set mw [expr {$mw + 1e3 * $watts}]
      } elseif {[regexp {^macro (\S+) (\d+)} $line -> macro count]} {
        if {![dict exists $block_mw $macro]} {
          error "grid: no power figure for $macro in $master"
        }
        set mw [expr {$mw + $count * [dict get $block_mw $macro]}]
      }
    }
    close $source
  } elseif {[dict exists $top_mw $master]} {
    set mw [dict get $top_mw $master]
  } elseif {[[$inst getMaster] isBlock]} {
    error "grid: no power figure for $master"
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  puts $report [format "  %-60s %-20s %8.2f" [$inst getName] $master $mw]
  set total_mw [expr {$total_mw + $mw}]
}
with_output_to_variable cells_json { report_power -format json }
set cells_mw 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp [format {"%s": \{[^\}]*"total": ([-+0-9.eE]+)} $group] $cells_json -> watts]} {
    error "grid: no $group power in the report"
  }
  set cells_mw [expr {$cells_mw + 1e3 * $watts}]
}
puts $report [format "  %-81s %8.2f" "the level's own cells" $cells_mw]
puts $report [format "  %-81s %8.2f" "total" [expr {$total_mw + $cells_mw}]]

# Each rail from its own bumps
foreach net {VDD VSS} {
  with_output_to_variable analysis {
    analyze_power_grid -net $net -vsrc $build_dir/reports/bumps_$net.vsrc \
      -voltage_file $grid_dir/${net}_voltage.csv -error_file $grid_dir/${net}_errors.txt
  }
  puts $analysis
  puts $report "\n$net"
  puts $report [string trim $analysis]
}
close $report
