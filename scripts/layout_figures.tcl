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
source flow/kit.tcl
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
  if {[string match spare_* [$inst getName]]} continue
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

# Spares: count, area and leakage by type, every type in every cluster, and the distance from
# each of the level's registers to the nearest cluster. A spare is used once its output drives a
# net.
set spare_limit 0.01
set spare_reach 50.0
if {[info exists spares(cluster)]} {
  set kinds {}
  foreach {master_name count} $spares(cluster) {
    dict set kinds $master_name $count
  }

  # Leakage of each spare type at the typical corner, from the cells' Liberty
  set leakage {}
  set leakage_scale 1.0
  foreach lib [kit_cell_libs TT] {
    if {[string match *.gz $lib]} {
      set channel [open $lib rb]
      zlib push gunzip $channel
    } else {
      set channel [open $lib r]
    }
    set text [read $channel]
    close $channel
    if {[regexp {leakage_power_unit\s*:\s*"?1?([munpf])W"?} $text -> prefix]} {
      set leakage_scale [dict get {m 1e6 u 1e3 n 1.0 p 1e-3 f 1e-6} $prefix]
    }
    foreach master_name [concat [dict keys $kinds] [list $spares(tie)]] {
      if {[dict exists $leakage $master_name]} continue
      set start [string first "cell (${master_name})" $text]
      if {$start < 0} {
        set start [string first "cell (\"${master_name}\")" $text]
      }
      if {$start < 0} continue
      # The mean of the cell's state-dependent leakage, or its single figure
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      # State-dependent figures of the supply pin; the ground pin's are zero
      set values {}
      foreach {match group} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
        if {[regexp {related_pg_pin\s*:\s*"?VSS} $group]} continue
        if {[regexp {value\s*:\s*"?([0-9.eE+-]+)} $group -> value]} {
          lappend values $value
        }
      }
      if {[llength $values]} {
        set sum 0.0
        foreach value $values {
          set sum [expr {$sum + $value}]
        }
        dict set leakage $master_name [expr {$sum / [llength $values] * $leakage_scale}]
      } elseif {[regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $body -> value]} {
        dict set leakage $master_name [expr {$value * $leakage_scale}]
      }
    }
  }

  set clusters {}
  set spare_cells 0
  set spare_area 0.0
  set spare_leakage 0.0
  set by_type {}
  set used {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
    set master [$inst getMaster]
    set name [$master getName]
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $x $y $name]
    if {$name eq $spares(tie)} continue
    if {![dict exists $leakage $name]} {
      puts "LAYOUT FIGURES $level: FAIL, no leakage of spare type $name in the typical Liberty"
      exit 1
    }
    incr spare_cells
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set spare_area [expr {$spare_area + $area}]
    set spare_leakage [expr {$spare_leakage + [dict get $leakage $name]}]
    dict incr by_type $name
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend used [list [$inst getName] $name [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      }
    }
  }
  if {![dict size $clusters]} {
    judge "spare cells" "none" "at least 1% of cells" FAIL
  } else {
    set spare_share [expr {double($spare_cells) / $cells}]
    judge "spare cells of all cells" [format "%.2f%% (%d of %d, %d clusters)" [expr {100 * $spare_share}] $spare_cells \
      $cells [dict size $clusters]] "at least 1%" [expr {$spare_share >= $spare_limit ? "PASS" : "FAIL"}]
    lappend lines [format "%-36s %-38s %-22s %s" "spare area and leakage" \
      [format "%.1f um2, %.1f nW at TT" $spare_area $spare_leakage] "no limit" "figure"]
    foreach name [lsort [dict keys $kinds]] {
      set count [expr {[dict exists $by_type $name] ? [dict get $by_type $name] : 0}]
      lappend lines [format "%-36s %-38s %-22s %s" "spare $name" \
        [format "%d, %.2f nW each at TT" $count [dict get $leakage $name]] "no limit" "figure"]
    }

    # Every type in every cluster, at its count
    set short {}
    set centres {}
    dict for {cluster members} $clusters {
      set sx 0.0
      set sy 0.0
      set have {}
      foreach member $members {
        lassign $member x y name
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        dict incr have $name
      }
      lappend centres [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
      dict for {name count} $kinds {
        if {![dict exists $have $name] || [dict get $have $name] < $count} {
          lappend short "spare_$cluster $name"
        }
      }
    }
    judge "spare types in every cluster" [expr {[llength $short] ? "[llength $short] short: [lrange $short 0 3]" : \
      "all [dict size $kinds] types in all [dict size $clusters]"}] "every type" [expr {[llength $short] ? "FAIL" : "PASS"}]

    # Registers to the nearest cluster's middle
    set farthest 0.0
    set farthest_name ""
    set registers 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential]} continue
      if {[string match spare_* [$inst getName]]} continue
      incr registers
      lassign [$inst getLocation] x y
      set nearest 1e30
      foreach centre $centres {
        lassign $centre cx cy
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d < $nearest} {
          set nearest $d
        }
      }
      set nearest [expr {$nearest / $dbu}]
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
      }
    }
    judge "register farthest from a spare cluster" [format "%.1f um (%s, of %d)" $farthest $farthest_name $registers] \
      "within 50 um" [expr {$farthest <= $spare_reach ? "PASS" : "FAIL"}]
    set used_figure [expr {[llength $used] ? "[llength $used]: [join [lmap entry $used { lindex $entry 0 }] {, }]" : "none"}]
    lappend lines [format "%-36s %s" "spare cells in use" $used_figure]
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
