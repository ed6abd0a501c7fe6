# Clock insertion delay and skew of one level at one corner, by group of sinks

set stage $::env(CLOCK_STAGE)
set data_file $::env(CLOCK_DATA)
if {![regexp {^([0-9]+)_} $stage -> stage_number] || $stage_number < 9} {
  error "$stage holds no clock tree"
}
set previous_stage $stage
source flow/open.tcl
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# Parasitics: extracted once routed, estimated from placement before
if {$stage_number >= 12} {
  set_extraction_rules_file $kit_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc

# Specification's limits, in ps
set insertion_limit 600.0
set partition_skew_limit 80.0
set hierarchy_skew_limit 100.0

# Late arrival of the rising clock edge, the OCV derate included
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Sinks of a clock by kind: registers, SRAM clock pins and the clock pins of partitions. Clock gates
# pass the clock on and are no sinks.
proc sinks {clock} {
  global macro_cells block_cells
  set found [dict create registers {} srams {} partitions {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni $macro_cells && $master ni $block_cells} {
      dict lappend found registers $pin
    }
  }

  # Every clock pin of an SRAM, also the ones without a timing check
  foreach master $macro_cells {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "is_clock == 1"] {
      if {$clock in [lmap other [get_property $pin clocks] { get_name $other }]} {
        dict lappend found srams $pin
      }
    }
  }
  foreach master $block_cells {
    foreach cell [get_cells -filter "ref_name == $master" *] {
      dict lappend found partitions [get_pins -of_objects $cell -filter "name == $clock"]
    }
  }
  return $found
}

set rows {}
proc row {name count low high skew_limit} {
  global rows insertion_limit
  set skew [expr {$high - $low}]
  set verdict [expr {$high <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  lappend rows [list $name $count $low $high $skew $insertion_limit $skew_limit $verdict]
}
proc span {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The bank's own rows at this corner, for the partitions at the top
set bank_rows {}
if {[llength $block_cells]} {
  set bank_file $::env(CLOCK_BANK_DATA)
  if {![file readable $bank_file]} {
    error "no clock rows of the bank at $corner ($bank_file)"
  }
  set channel [open $bank_file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 8} {
      dict set bank_rows [lindex $line 0] $line
    } elseif {[string trim $line] ne ""} {
      error "$bank_file: unparsed line: $line"
    }
  }
  close $channel
}

foreach clock {clk ring_clk} {
  set found [sinks $clock]
  set registers [lmap pin [dict get $found registers] { arrival $pin $clock }]
  set srams [lmap pin [dict get $found srams] { arrival $pin $clock }]
  if {![llength $registers]} {
    error "no registers on $clock"
  }

  # Every SRAM of the level must have a clock pin on the core clock
  if {$clock eq "clk"} {
    set clocked [lsort -unique [lmap pin [dict get $found srams] { get_full_name [get_cells -of_objects $pin] }]]
    set count 0
    foreach master $macro_cells {
      incr count [llength [get_cells -filter "ref_name == $master" *]]
    }
    if {!$count || [llength $clocked] != $count} {
      error "[llength $clocked] of $count SRAMs have a clock pin on clk"
    }
  }

  # Partition level: registers and SRAM clock pins of this level
  row "$level $clock registers" [llength $registers] {*}[span $registers] $partition_skew_limit
  set own [concat $registers $srams]
  if {[llength $srams]} {
    row "$level $clock registers and SRAMs" [llength $own] {*}[span $own] $partition_skew_limit
  }

  # SRAM groups: the bank's sub-bank pairs, and the top's reference and link files and its
  # context SRAM
  if {$clock eq "clk" && [llength $srams]} {
    set groups {}
    foreach pin [dict get $found srams] time $srams {
      set cell [get_cells -of_objects $pin]
      if {[regexp {g_sub_bank\[([0-9]+)\]} [get_full_name $cell] -> index]} {
        dict lappend groups "sub-bank $index SRAMs" $time
      } else {
        dict lappend groups "[get_property $cell ref_name] SRAMs" $time
      }
    }
    foreach name [lsort [dict keys $groups]] {
      set times [dict get $groups $name]
      row $name [llength $times] {*}[span $times] $partition_skew_limit
    }
  }

  # Partitions: the arrival at each one's clock pin plus its own insertion delay
  if {[llength [dict get $found partitions]]} {
    set bank_key "sbm_bank $clock registers and SRAMs"
    if {![dict exists $bank_rows $bank_key]} {
      set bank_key "sbm_bank $clock registers"
    }
    if {![dict exists $bank_rows $bank_key]} {
      error "the bank's rows have no $clock row"
    }
    lassign [dict get $bank_rows $bank_key] -> bank_count bank_low bank_high
    set all_low [tcl::mathfunc::min {*}$own]
    set all_high [tcl::mathfunc::max {*}$own]
    set all_count [llength $own]
    foreach pin [dict get $found partitions] {
      set at_pin [arrival $pin $clock]
      set low [expr {$at_pin + $bank_low}]
      set high [expr {$at_pin + $bank_high}]
      row "[get_full_name [get_cells -of_objects $pin]] $clock" $bank_count $low $high $partition_skew_limit
      set all_low [expr {min($all_low, $low)}]
      set all_high [expr {max($all_high, $high)}]
      incr all_count $bank_count
    }
    row "hierarchy $clock, every sink" $all_count $all_low $all_high $hierarchy_skew_limit
  }
}

set channel [open $data_file w]
foreach line $rows {
  puts $channel $line
}
close $channel
foreach line $rows {
  puts [format "%-36s %6d  %7.1f to %7.1f  skew %6.1f  %s" [lindex $line 0] {*}[lrange $line 1 4] [lindex $line end]]
}
