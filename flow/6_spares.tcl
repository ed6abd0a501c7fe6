# Spare cells for metal-only changes: clusters over the area that the level's registers occupy,
# placed after global placement and legalized with the rest at detailed placement. Gate inputs
# are tied low and outputs left open; gates and ties are dont_touch. Spare flip-flops take the
# core clock, so that the tree builder hangs them on the tree, and stay out of the scan chains.

set previous_stage 6_global_place
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/spares.rpt w]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Registers by place, and their count in bins of the planning grid
set bin [expr {round($spares(bin) * $dbu)}]
set registers {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
  if {![$master isSequential]} continue
  lassign [$inst getLocation] x y
  lappend registers [list [expr {$x / $bin}] [expr {$y / $bin}] [string map {\\ {}} [$inst getName]]]
}
if {![llength $registers]} {
  error "no registers to place spares by"
}

# Every bin that holds a register is a candidate centre. A centre covers the registers of the bins
# whose middles lie within the planning radius.
set reach [expr {int(ceil($spares(radius) / $spares(bin)))}]
set radius2 [expr {($spares(radius) / $spares(bin)) ** 2}]
set counts [dict create]
foreach entry $registers {
  dict incr counts [lrange $entry 0 1]
}
proc covered_bins {centre} {
  global counts reach radius2
  lassign $centre cx cy
  set bins {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      if {$dx * $dx + $dy * $dy > $radius2} continue
      set key [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
      if {[dict exists $counts $key]} {
        lappend bins $key
      }
    }
  }
  return $bins
}

# Anchors first: one cluster at the middle of each named unit's registers
set centres {}
foreach pattern $spares(anchors) {
  set sx 0
  set sy 0
  set n 0
  foreach entry $registers {
    if {[string match $pattern [lindex $entry 2]]} {
      incr sx [lindex $entry 0]
      incr sy [lindex $entry 1]
      incr n
    }
  }
  if {!$n} {
    error "spare anchor $pattern matches no register"
  }
  # The nearest bin with registers to the mean, so that the cluster sits among the unit's cells
  set mx [expr {double($sx) / $n}]
  set my [expr {double($sy) / $n}]
  set best {}
  set best_d 1e30
  dict for {key count} $counts {
    lassign $key bx by
    set d [expr {($bx - $mx) ** 2 + ($by - $my) ** 2}]
    if {$d < $best_d} {
      set best_d $d
      set best $key
    }
  }
  lappend centres [list $best "anchor $pattern"]
}

# Then greedy cover: the centre that reaches the most registers not yet reached, until all are
set reached [dict create]
dict for {key count} $counts {
  dict set reached $key [covered_bins $key]
}
set uncovered $counts
foreach entry $centres {
  foreach key [covered_bins [lindex $entry 0]] {
    dict unset uncovered $key
  }
}
while {[dict size $uncovered]} {
  set best {}
  set best_count -1
  dict for {key bins} $reached {
    set total 0
    foreach covered $bins {
      if {[dict exists $uncovered $covered]} {
        incr total [dict get $uncovered $covered]
      }
    }
    if {$total > $best_count} {
      set best_count $total
      set best $key
    }
  }
  lappend centres [list $best "cover $best_count registers"]
  foreach key [dict get $reached $best] {
    dict unset uncovered $key
  }
}

# More clusters where the registers are densest, until the spares reach their share of the cells
set per_cluster 0
foreach {master count} $spares(cluster) {
  incr per_cluster $count
}
set wanted [expr {int(ceil($spares(share) * $logic_cells / $per_cluster))}]
set ranked [lsort -integer -decreasing -index 1 [lmap {key count} $counts { list $key $count }]]
set taken [lmap entry $centres { lindex $entry 0 }]
foreach entry $ranked {
  if {[llength $centres] >= $wanted} break
  set key [lindex $entry 0]
  lassign $key kx ky
  set far 1
  foreach centre $taken {
    lassign $centre tx ty
    if {($kx - $tx) ** 2 + ($ky - $ty) ** 2 < $radius2 / 4.0} {
      set far 0
      break
    }
  }
  if {$far} {
    lappend centres [list $key "dense, [lindex $entry 1] registers in its bin"]
    lappend taken $key
  }
}
if {[llength $centres] < $wanted} {
  error "only [llength $centres] spare clusters fit, $wanted wanted"
}

# The clusters: each cell beside the last along the row, starting at the centre's bin middle
set clock_net [[$block findBTerm $spares(clock)] getNet]
if {$clock_net eq "NULL"} {
  error "no net on the spare clock $spares(clock)"
}
set tie_master [$db findMaster $spares(tie)]
puts $report [format "%-8s %10s %10s  %s" cluster x_um y_um reason]
set index 0
set spare_count 0
set spare_insts {}
foreach entry $centres {
  lassign $entry centre reason
  lassign $centre bx by
  set x [expr {$bx * $bin + $bin / 2}]
  set y [expr {$by * $bin + $bin / 2}]
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm [lindex $spares(tie_pin) 0]] connect $tie_net
  lappend spare_insts $tie
  set cx [expr {$x + [[$tie getMaster] getWidth]}]
  foreach {master_name count} $spares(cluster) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare cell $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set kind [string tolower [lindex [split $master_name _] 0]]
      set inst [odb::dbInst_create $block $master "spare_${index}_${kind}_$k"]
      $inst setLocation $cx $y
      $inst setPlacementStatus PLACED
      set cx [expr {$cx + [$master getWidth]}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$master isSequential] && [$mterm getName] eq $spares(clock_pin)} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      incr spare_count
      if {![$master isSequential]} {
        lappend spare_insts $inst
      }
    }
  }
  puts $report [format "spare_%-2d %10.1f %10.1f  %s" $index [um $x] [um $y] $reason]
  incr index
}
foreach inst $spare_insts {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
global_connect
puts $report [format "%d clusters, %d spare cells for %d cells before the spares (%.2f%%)" \
  $index $spare_count $logic_cells [expr {100.0 * $spare_count / $logic_cells}]]
close $report

write_db $build_dir/6_spares.odb
write_def $build_dir/6_spares.def
