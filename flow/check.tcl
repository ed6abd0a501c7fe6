# Stage checks: constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies

set previous_stage $::env(STAGE)
source flow/open.tcl

set block [ord::get_db_block]
set faults {}
set accepted {}

# Tool messages that the hooks accept are reported, not counted
set accepted_messages {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
proc is_accepted {line} {
  expr {[regexp {\[(?:WARNING|INFO) ([A-Z]+-[0-9]+)\]} $line -> id] && $id in $::accepted_messages}
}

# A test case damages the design or its constraints here; what it says counts with the constraints
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  with_output_to_variable case_messages { source $::env(CHECK_CASE) }
  append sdc_messages $case_messages
}

# Constraints, read without a message
foreach line [split $sdc_messages \n] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    lappend faults "constraints: $line"
  }
}

# Every endpoint and port constrained. An input that the settings name as bounded by set_max_delay
# alone may lack an input delay.
with_output_to_variable setup_messages { check_setup -verbose }
set findings {}
foreach line [split $setup_messages \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s} $line] && [llength $findings]} {
    lset findings end 1 [concat [lindex $findings end 1] [list [string trim $line]]]
  } else {
    lappend findings [list [string trim $line] {}]
  }
}
foreach finding $findings {
  lassign $finding heading items
  set unbounded [lmap item $items { if {$item in $check(max_delay_inputs)} continue; set item }]
  if {[is_accepted $heading]} {
    lappend accepted "check_setup: $heading"
  } elseif {[string match "*input ports missing set_input_delay*" $heading] && [llength $items] && ![llength $unbounded]} {
    lappend accepted "check_setup: $heading [join $items], bounded by set_max_delay"
  } else {
    lappend faults "check_setup: $heading [join $items]"
  }
}

# Macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
if {![llength $placed_macros]} {
  lappend faults "no macro found"
}

# Every supply pin on a supply net, and each supply net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

set report [open $build_dir/reports/check_$previous_stage[expr {[info exists case_messages] ? "_[file rootname [file tail $::env(CHECK_CASE)]]" : ""}].rpt w]
puts $report "[llength $faults] faults"
foreach fault $faults {
  puts $report $fault
}
foreach line $accepted {
  puts $report "accepted $line"
}
close $report
if {[llength $faults]} {
  error "[llength $faults] faults in $previous_stage, first: [lindex $faults 0]"
}
