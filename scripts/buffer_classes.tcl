# Hold and repair buffers of one database, counted by the path that they sit on

set database $::env(CLASSES_DB)
set report_file $::env(CLASSES_REPORT)
if {![file readable $database]} {
  puts "BUFFER CLASSES: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
source flow/$level.tcl

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Kinds of added cell. Hold buffers are named by hold repair or are delay cells, and repair
# buffers are every other buffer or inverter that synthesis did not make, less the clock tree,
# the port buffers and the scan-out drivers.
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name] || [string match HB* $master]} {
    return hold
  }
  if {![regexp {^(BUF|INV)} $master]} {
    return ""
  }
  if {[regexp {^(clkbuf|clkload|cts|delaybuf|sram_clock|register_clock_delay|input|output|port_buffer|scan_out)} $name]
      || [string match *_driver $name] || [string match *\.* $name] || [string match _* $name]} {
    return ""
  }
  return repair
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(BUF|HB|INV)} $master] && ![[$inst getMaster] isSequential]}
}

# Named ends of a net: register and partition pins, and ports. A buffer or inverter is passed
# through, and so is other logic up to a few levels.
proc ends {net direction depth} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue] && [llength $seen] < 400} {
    set queue [lassign $queue entry]
    lassign $entry current level
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "in" && $io eq "INPUT") || ($direction eq "out" && $io eq "OUTPUT")} {
        lappend found "port [$bterm getName]"
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "out" && ![$iterm isInputSignal]} continue
      if {$direction eq "in" && ![$iterm isOutputSignal]} continue
      if {[$master isBlock]} {
        lappend found "[$master getName] [$inst getName] [[$iterm getMTerm] getName]"
      } elseif {[$master isSequential]} {
        lappend found "register [$inst getName] [[$iterm getMTerm] getName]"
      } else {
        set pass [is_buffer $inst]
        if {!$pass && $level >= $depth} continue
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
          if {($direction eq "out" && [$other isOutputSignal]) || ($direction eq "in" && [$other isInputSignal])} {
            lappend queue [list $next [expr {$pass ? $level : $level + 1}]]
          }
        }
      }
    }
  }
  return $found
}

proc any_match {pattern items} {
  foreach item $items {
    if {[string match $pattern $item]} {
      return 1
    }
  }
  return 0
}

proc all_match {pattern items} {
  if {![llength $items]} {
    return 0
  }
  foreach item $items {
    if {![string match $pattern $item]} {
      return 0
    }
  }
  return 1
}

# The classes
proc class_of {inst} {
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "" || $output_net eq ""} {
    return other
  }
  set sources [ends $input_net in 3]
  set sinks [ends $output_net out 3]
  if {[all_match "register * SI" $sinks]} {
    return scan
  }
  if {[any_match "port ig_*" $sources]} {
    return ingress
  }
  if {[any_match "port *" $sources] && ![any_match "port scan_*" $sources]} {
    return other_inputs
  }
  if {[any_match "sbm_bank * ret*" $sources]} {
    return return_data
  }
  # Write beats to a pair of banks: banks 1 and 3 and the pair registers from index 256 are east
  if {[any_match "sbm_bank u_bank\[13\] wr_*" $sinks]} {
    return write_east
  }
  if {[any_match "sbm_bank * wr_*" $sinks]} {
    return write_west
  }
  foreach sink $sinks {
    if {[regexp {^register u_spine\.pair_wr_data\\?\[([0-9]+)\\?\]} $sink -> index]} {
      return [expr {$index >= 256 ? "write_east" : "write_west"}]
    }
  }
  if {[any_match "register u_spine.pair_wr_* D" $sinks]} {
    return write_west
  }
  if {[any_match "register u_spine.return_even_* QN" $sources]} {
    return return_west
  }
  if {[any_match "register u_spine.return_odd_* QN" $sources]} {
    return return_east
  }
  return other
}

set classes {scan ingress other_inputs return_data write_west write_east return_west return_east other}
foreach kind {hold repair} {
  foreach class $classes {
    set count($kind,$class) 0
    set area($kind,$class) 0.0
  }
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
  incr cells
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  set kind [cell_kind $inst]
  if {$kind eq ""} continue
  set class [class_of $inst]
  lappend members($kind,$class) [$inst getName]
  incr count($kind,$class)
  set area($kind,$class) [expr {$area($kind,$class) + [area_um2 $master]}]
}

set report [open $report_file w]
puts $report [format "%s %s: %d cells, %.1f um2" $level [file tail $database] $cells $cell_area]
puts $report [format "%-12s %8s %10s %8s %10s" class hold "hold um2" repair "repair um2"]
foreach class $classes {
  puts $report [format "%-12s %8d %10.1f %8d %10.1f" $class $count(hold,$class) $area(hold,$class) \
    $count(repair,$class) $area(repair,$class)]
}
set hold_total [tcl::mathop::+ {*}[lmap class $classes { set count(hold,$class) }]]
set hold_area [tcl::mathop::+ {*}[lmap class $classes { set area(hold,$class) }]]
set repair_total [tcl::mathop::+ {*}[lmap class $classes { set count(repair,$class) }]]
set repair_area [tcl::mathop::+ {*}[lmap class $classes { set area(repair,$class) }]]
puts $report [format "%-12s %8d %10.1f %8d %10.1f" total $hold_total $hold_area $repair_total $repair_area]
puts $report [format "hold buffers %.2f%% of cell area" [expr {100.0 * $hold_area / $cell_area}]]
close $report
# With CLASSES_LIST, each buffer's kind, class and name, one a line, for the power by class
if {[info exists ::env(CLASSES_LIST)] && $::env(CLASSES_LIST) ne ""} {
  set list [open $::env(CLASSES_LIST) w]
  foreach kind {hold repair} {
    foreach class $classes {
      if {![info exists members($kind,$class)]} continue
      foreach name $members($kind,$class) {
        puts $list [list $kind $class $name]
      }
    }
  }
  close $list
}
puts "BUFFER CLASSES $level: [file tail $database] written to $report_file"
