# Block views for the level above: the abstract, and the timing view of this session's corner

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set views $::env(BUILD_DIR)/views
file mkdir $views

# The views are timed without input drivers. A timing model counts the driver's delay into every
# arc, and the level above drives each pin with its own cells, so keeping it would time that twice.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "views: $sdc sets no driving cell to leave out"
}
set stage_sdc $views/$::env(CORNER).sdc
set copy [open $stage_sdc w]
puts $copy [join $kept \n]
close $copy

set previous_stage $::env(STAGE)
source flow/open.tcl

# A routed block is timed on extracted wires through its built tree, so the views carry its clock
# latency. Port budgets then count from the tree's mean arrival.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_routing_layers -signal $routing(signal) -clock $routing(clock)
if {$routed} {
  set_extraction_rules_file $kit_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  set ::clock_tree_built 1
  read_sdc $stage_sdc
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Mean clock arrival at the block's registers after its clock port, midway between early and late,
# for the port budgets of the level above. SRAMs and clock gates are not registers of the tree, and
# a register that the other clock reaches instead is left out, as flat timing leaves it out.
proc early_late {text clock} {
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] ||
      ![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  expr {($early + $late) / 2}
}
set clock_file [open $views/${design}_clock_$corner.txt w]
foreach clock {clk ring_clk} {
  with_output_to_variable text { report_arrival -digits 3 [get_ports $clock] }
  set port_arrival [early_late $text $clock]
  if {$port_arrival eq ""} {
    error "views: no rising $clock arrival at its port in: $text"
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell_name in $macro_cells || [string match ICG* $cell_name]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set arrival [early_late $text $clock]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "views: no $clock registers"
  }
  puts $clock_file "$clock [format %.1f [expr {$sum / $count - $port_arrival}]] $count"
}
close $clock_file

# Power of the block's own cells at this corner, and its macros by master, for the grid analysis of
# the level above, which adds the macros at the specification's figures
with_output_to_variable power_json { report_power -format json }
set cells_w 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp [format {"%s": \{[^\}]*"total": ([-+0-9.eE]+)} $group] $power_json -> watts]} {
    error "views: no $group power in the report"
  }
  set cells_w [expr {$cells_w + $watts}]
}
set macro_count {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macro_count [[$inst getMaster] getName]
  }
}
set power_file [open $views/${design}_power_$corner.txt w]
puts $power_file "cells_w $cells_w"
dict for {master count} $macro_count {
  puts $power_file "macro $master $count"
}
close $power_file

# The abstract is the same at every corner, so the slow corner's session writes it
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
