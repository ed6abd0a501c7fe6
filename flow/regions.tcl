# Placement regions of the top's beat registers (doc/plan.rst, spine registers by the data flow).
# Each entry of place(regions) names a region, where it lies, and its members as pairs of a pattern
# on register names and the range of the pattern's first index (empty for all). A region lies by
# the pins of a group of banks (the span of those pins along the spine, within the spine band) or
# at a die edge (from that edge to the banks on that side, within the spine band). The regions
# bound their registers alone; other cells may stand in them. Regions must not overlap, since the
# legalizer gives each piece of a row to one region.

proc region_box {block spec} {
  global macros place
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($place(region_margin) * $dbu)}]
  set north {}
  set south {}
  dict for {bank entry} $macros(banks) {
    set box [[$block findInst $bank] getBBox]
    if {[lindex $entry 1] eq "north"} {
      lappend north [$box yMin]
    } else {
      lappend south [$box yMax]
    }
  }
  set y_low [expr {[tcl::mathfunc::max {*}$south] + $margin}]
  set y_high [expr {[tcl::mathfunc::min {*}$north] - $margin}]
  set die [$block getDieArea]
  switch [lindex $spec 0] {
    pins {
      lassign $spec - banks prefix
      set xs {}
      foreach bank $banks {
        foreach iterm [[$block findInst $bank] getITerms] {
          if {[string match $prefix* [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
              lappend xs $x
            }
          }
        }
      }
      if {![llength $xs]} {
        error "region: no pin $prefix* on $banks"
      }
      set x_low [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
      set x_high [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
    }
    edge {
      set side [lindex $spec 1]
      set edges {}
      dict for {bank entry} $macros(banks) {
        if {[lindex $entry 0] ne $side} continue
        set box [[$block findInst $bank] getBBox]
        lappend edges [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
      }
      if {$side eq "west"} {
        set x_low [$die xMin]
        set x_high [tcl::mathfunc::max {*}$edges]
      } else {
        set x_low [tcl::mathfunc::min {*}$edges]
        set x_high [$die xMax]
      }
    }
    default {
      error "region: unknown place $spec"
    }
  }
  list $x_low $y_low $x_high $y_high
}

proc make_regions {block report_file} {
  global place
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report [format "%-12s %6s  %s" region cells "box (um)"]
  foreach {name spec members} $place(regions) {
    set box [region_box $block $spec]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach {pattern range} $members {
      set matched 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set plain [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $plain -> index]} continue
        if {[llength $range] && ($index < [lindex $range 0] || $index > [lindex $range 1])} continue
        $group addInst $inst
        incr matched
      }
      if {!$matched} {
        error "region $name: no register matches $pattern"
      }
      incr count $matched
    }
    puts $report [format "%-12s %6d  %s" $name $count [join [lmap value $box { format %.1f [expr {double($value) / $dbu}] }] " "]]
  }
  close $report
}
