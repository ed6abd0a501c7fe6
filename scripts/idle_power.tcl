# Standard-cell power of one level at typical in each activity window of the workload run

set stage $::env(POWER_STAGE)
set previous_stage $stage
source flow/open.tcl
if {![regexp {^([0-9]+)_} $stage -> stage_number] || $stage_number < 9} {
  error "$stage holds no clock tree"
}
if {$stage_number >= 12} {
  set_extraction_rules_file $kit_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]

# Names are compared without their escapes
proc plain {name} {
  string map {\\ {}} $name
}

# Nets directly under one scope of a SAIF file, as {name {high unknown toggles}}, and its duration in ps
proc saif_nets {file scope} {
  if {![file readable $file]} {
    error "no activity file $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\(TIMESCALE 1 ps\)} $text] || ![regexp {\(DURATION ([0-9]+)\)} $text -> duration]} {
    error "$file gives no duration in ps"
  }
  set path {}
  set depth 0
  set target [split $scope /]
  set nets {}
  set found 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend path [plain $name]
      continue
    }
    if {$line eq "(NET"} {
      incr depth
      continue
    }
    if {$line eq ")"} {
      if {$depth > 0} {
        incr depth -1
      } else {
        set path [lrange $path 0 end-1]
      }
      continue
    }
    if {$depth > 0 && $path eq $target} {
      set found 1
      if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> name low high unknown toggles]} {
        error "$file: unparsed line under $scope: $line"
      }
      dict set nets [plain $name] [list $high $unknown $toggles]
    }
  }
  if {!$found} {
    error "$file has no nets under $scope"
  }
  list $duration $nets
}

# Standard-cell power: the total less macros (SRAMs and, at the top, the banks) and pads
proc cell_power {} {
  with_output_to_variable text { report_power -format json -digits 4 }
  set power {}
  foreach group {Macro Pad Total} {
    if {![regexp [format {"%s": \x7b[^\x7d]*"total": ([-+0-9.eE]+)} $group] $text -> value]} {
      error "no $group power in the report"
    }
    dict set power $group $value
  }
  list [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}] [dict get $power Macro]
}

# With POWER_CLASSES (lines of kind, class and cell name from the buffer classes), the power of
# each kind and class of buffer in each window, written to POWER_CLASS_ROWS
if {[info exists ::env(POWER_CLASSES)] && $::env(POWER_CLASSES) ne ""} {
  if {![file readable $::env(POWER_CLASSES)]} {
    error "no class list $::env(POWER_CLASSES)"
  }
  set class_groups {}
  set channel [open $::env(POWER_CLASSES)]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} {
      error "$::env(POWER_CLASSES): unparsed line: $line"
    }
    lassign $line kind class name
    if {[$block findInst $name] eq "NULL"} {
      error "$::env(POWER_CLASSES): no cell $name in the database"
    }
    dict lappend class_groups [list $kind $class] $name
  }
  close $channel
  set class_rows {}
}

# Total power of a list of cells, in watts
proc group_power {names} {
  with_output_to_variable text { report_power -instances [get_cells $names] -format json -digits 6 }
  set values [regexp -all -inline {"total": ([-+0-9.eE]+)} $text]
  set count [expr {[llength $values] / 2}]
  if {$count != [llength $names]} {
    error "power of [llength $names] cells: the report gives $count"
  }
  set sum 0.0
  foreach {- value} $values {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

# Each net's activity goes to every cell pin on it. A net that the file does not name, or names as
# unknown for part of the window, fails the run rather than being left at the tool's default. Only
# a net without pins (a dangling wire of the netlist) is passed over, since it holds no power.
set rows {}
foreach {window file start_ns end_ns} $::env(POWER_WINDOWS) {
  foreach scope $::env(POWER_SCOPES) {
    lassign [saif_nets $file $scope] duration nets
    if {$duration != 1000 * ($end_ns - $start_ns)} {
      error "$file lasts $duration ps, and the $window window is $start_ns to $end_ns ns"
    }
    set annotated 0
    set pinless 0
    set missing {}
    set unknown {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set net_pins [lmap iterm [$net getITerms] { sta::db_to_sta_pin $iterm }]
      if {![llength $net_pins]} {
        incr pinless
        continue
      }
      set name [plain [$net getName]]
      if {![dict exists $nets $name]} {
        lappend missing $name
        continue
      }
      lassign [dict get $nets $name] high unknown_ps toggles
      if {$unknown_ps > 0} {
        lappend unknown $name
        continue
      }
      set_power_activity -pins $net_pins -density [expr {double($toggles) / $duration}] \
        -duty [expr {double($high) / $duration}]
      incr annotated
    }
    if {[llength $missing]} {
      error "$scope in $file: [llength $missing] nets with pins are not in the file, [lrange $missing 0 4]"
    }
    if {[llength $unknown]} {
      error "$scope in $file: [llength $unknown] nets are unknown for part of the window, [lrange $unknown 0 4]"
    }
    lassign [cell_power] cell_watts macro_watts
    lappend rows [list $window $scope $cell_watts $macro_watts $annotated $pinless]
    if {[info exists class_groups]} {
      dict for {group names} $class_groups {
        lappend class_rows [list $window {*}$group [group_power $names]]
      }
    }
    puts [format "%-5s %-20s cells %.3f mW  macros %.3f mW  nets %d annotated, %d without pins" $window $scope \
      [expr {1e3 * $cell_watts}] [expr {1e3 * $macro_watts}] $annotated $pinless]
  }
}

if {[info exists class_groups]} {
  set channel [open $::env(POWER_CLASS_ROWS) w]
  foreach row $class_rows {
    puts $channel $row
  }
  close $channel
}

set channel [open $::env(POWER_ROWS) w]
foreach row $rows {
  puts $channel $row
}
close $channel
