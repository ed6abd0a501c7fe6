# Layout figures of one database against the specification's limits

set database $::env(FIGURES_DB)
set report_file $::env(FIGURES_REPORT)
if {![file readable $database]} {
  puts "LAYOUT FIGURES: FAIL, no database $database"
  exit 1
}
read_db $database
set stage [file rootname [file tail $database]]
if {[info exists ::env(FIGURES_CASE)] && $::env(FIGURES_CASE) ne ""} {
  source $::env(FIGURES_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
source flow/$level.tcl

# Specification's limits
set slvt_limit 0.35
set hold_limit 0.10
set channel_limit 12.0

# Hold repair runs after the clock tree. A database from before it has no hold buffers to count.
set hold_repair_stage 10
regexp {^([0-9]+)_} $stage -> stage_number
if {![info exists stage_number]} {
  puts "LAYOUT FIGURES $level: FAIL, $database is not named after a numbered stage"
  exit 1
}

proc area_um2 {box} {
  global dbu
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

# Cells by kind. Taps, fill and decaps are physical only and count nowhere.
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    if {[$master getName] in $block_cells} {
      lappend partitions $inst
    }
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  puts "LAYOUT FIGURES $level: FAIL, $database holds no standard cells"
  exit 1
}

set lines {}
set failures 0
proc judge {name figure limit verdict} {
  global lines failures
  lappend lines [format "%-36s %-38s %-22s %s" $name $figure $limit $verdict]
  if {$verdict ne "PASS"} {
    incr failures
  }
}

# SLVT
set slvt_share [expr {double($slvt_cells) / $cells}]
judge "SLVT share of cells" [format "%.1f%% (%d of %d)" [expr {100 * $slvt_share}] $slvt_cells $cells] \
  "at most 35%" [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]

# Hold buffers
set hold_share [expr {$hold_area / $cell_area}]
set hold_figure [format "%.2f%% (%d cells, %.1f of %.1f um2)" [expr {100 * $hold_share}] $hold_cells $hold_area $cell_area]
if {$stage_number < $hold_repair_stage} {
  judge "hold buffers of cell area" "not measured, no hold repair yet" "under 10%" FAIL
} else {
  judge "hold buffers of cell area" $hold_figure "under 10%" [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}]
}

# Utilization of the core by cells, macros and partitions
set core [$block getCoreArea]
set core_area [area_um2 $core]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lappend lines [format "%-36s %-38s %-22s %s" "utilization of the core" [format "%.1f%% (%.0f of %.0f um2)" \
  [expr {100 * $utilization}] [expr {$cell_area + $macro_area}] $core_area] "53% at the floorplan" "figure"]
if {[llength $partitions]} {
  set partition_area 0.0
  foreach inst $partitions {
    set partition_area [expr {$partition_area + [area_um2 [$inst getBBox]]}]
  }
  set outside [expr {($cell_area + $macro_area - $partition_area) / ($core_area - $partition_area)}]
  lappend lines [format "%-36s %-38s %-22s %s" "utilization outside the partitions" [format "%.1f%%" [expr {100 * $outside}]] \
    "no limit" "figure"]
}

# Plain channels: the gap between two partitions that face each other, when it holds no macro and
# its cells cover under 1% of it. Buffers that repair leaves in a channel don't make it a region of
# the level's own logic.
set logic_density 0.01
set gaps 0
set plain 0
set widest 0.0
if {[llength $partitions] > 1} {
  set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
  set count [llength $partitions]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set a [[lindex $partitions $i] getBBox]
      set b [[lindex $partitions $j] getBBox]
      set x_low [expr {max([$a xMin], [$b xMin])}]
      set x_high [expr {min([$a xMax], [$b xMax])}]
      set y_low [expr {max([$a yMin], [$b yMin])}]
      set y_high [expr {min([$a yMax], [$b yMax])}]
      if {$x_low < $x_high && $y_high <= $y_low} {
        set region [list $x_low $y_high $x_high $y_low]
        set width [expr {($y_low - $y_high) / double($dbu)}]
      } elseif {$y_low < $y_high && $x_high <= $x_low} {
        set region [list $x_high $y_low $x_low $y_high]
        set width [expr {($x_low - $x_high) / double($dbu)}]
      } else {
        continue
      }
      lassign $region left bottom right top

      # Partitions with a third one between them face no common gap
      set blocked 0
      foreach other $partitions {
        if {$other in [list [lindex $partitions $i] [lindex $partitions $j]]} continue
        set box [$other getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
          set blocked 1
        }
      }
      if {$blocked} continue
      incr gaps

      set inside 0
      set inside_area 0.0
      set inside_macros 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
        if {$inst in $partitions} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          if {[$master isBlock]} {
            incr inside_macros
          } else {
            incr inside
            set inside_area [expr {$inside_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
          }
        }
      }
      set gap_area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
      set name "[[lindex $partitions $i] getName] to [[lindex $partitions $j] getName]"
      set contents [format "%d cells (%.1f%%), %d macros" $inside [expr {100 * $inside_area / $gap_area}] $inside_macros]
      if {$inside_macros == 0 && $inside_area < $logic_density * $gap_area} {
        incr plain
        set widest [expr {max($widest, $width)}]
        judge "plain channel $name" [format "%.1f um, %s" $width $contents] "at most 12 um" \
          [expr {$width <= $channel_limit ? "PASS" : "FAIL"}]
      } else {
        lappend lines [format "%-36s %-38s %-22s %s" "gap $name" [format "%.1f um, %s" $width $contents] \
          "logic, not a channel" "figure"]
      }
    }
  }
  if {$plain == 0} {
    judge "plain channels" "none in $gaps gaps between partitions" "at most 12 um" PASS
  }
}

set hold_summary [expr {$stage_number < $hold_repair_stage ? "not measured" : [format %.2f%% [expr {100 * $hold_share}]]}]
set verdict [format "LAYOUT FIGURES %s: %s, SLVT %.1f%%, hold buffers %s, utilization %.1f%%" $level \
  [expr {$failures ? "FAIL" : "PASS"}] [expr {100 * $slvt_share}] $hold_summary [expr {100 * $utilization}]]
if {[llength $partitions] > 1} {
  append verdict [expr {$plain ? [format ", widest plain channel %.1f um" $widest] : ", no plain channel"}]
}
set channel [open $report_file w]
puts $channel "$level, $stage"
puts $channel [join $lines \n]
puts $channel $verdict
close $channel
puts "$level, $stage"
puts [join $lines \n]
puts $verdict
if {$failures} {
  exit 1
}
