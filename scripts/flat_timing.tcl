# Flat timing of sbm_top with the banks' own netlists and parasitics, one corner and mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set verdict_file $::env(FLAT_VERDICT)
set boundary_file [file rootname $verdict_file].boundary
set budget_file [file rootname $verdict_file].budgets
set label "FLAT TIMING $corner $mode"
file delete $verdict_file $boundary_file $budget_file
set_thread_count $::env(THREADS)

proc verdict {text} {
  global verdict_file label
  set out [open $verdict_file w]
  puts $out "$label: $text"
  close $out
  puts "$label: $text"
}
proc fail {reason} {
  verdict "FAIL, $reason"
  exit 1
}

# Settings of both levels: the bank's SRAMs, the top's SRAMs, bank instances and constraints
source flow/kit.tcl
source flow/sbm_bank.tcl
set bank_macros $macro_cells
source flow/sbm_top.tcl
set bank_instances [dict keys $macros(banks)]

# Inputs
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_spef $::env(FLAT_BANK_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set spef_reads [list {} $top_spef]
foreach inst $bank_instances {
  lappend spef_reads $inst $bank_spef
}
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}
foreach file [list $bank_netlist $top_netlist $sdc {*}[lmap {path file} $spef_reads { set file }]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
puts "netlists $top_netlist $bank_netlist"
puts "parasitics $top_spef $bank_spef"

# Libraries of the corner. The SRAMs have a typical view only.
foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs [concat $bank_macros $macro_cells]]] {
  read_liberty $lib
}

# Both netlists, with the bank linked as a module of its own netlist, not as its timing view
read_verilog $bank_netlist
read_verilog $top_netlist
with_output_to_variable link_messages { set linked [link_design -no_black_boxes $design] }
puts -nonewline $link_messages
if {!$linked} {
  fail "unlinked cells: [lindex [split [string trim $link_messages] \n] 0]"
}
set bank_cells [get_cells -hierarchical -filter "ref_name == sbm_bank"]
if {[llength $bank_cells] != [llength $bank_instances]} {
  fail "[llength $bank_cells] instances of sbm_bank linked, wanted [llength $bank_instances]"
}
foreach inst $bank_instances {
  set cell [get_cells -quiet $inst]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "sbm_bank"} {
    fail "$inst is not linked to the bank's netlist"
  }
}
puts "leaf instances [sta::network_leaf_instance_count]"

# Parasitics, the top's own and then each bank's at its instance. Any warning means that a net or
# pin of the file is missing from the netlist, so the file belongs to another layout.
foreach {path file} $spef_reads {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  set where [expr {$path eq "" ? $file : "$file at $path"}]
  with_output_to_variable spef_messages { set refused [catch { read_spef {*}$options $file } error] }
  puts -nonewline $spef_messages
  set first [lindex [regexp -inline -line {^\[(?:WARNING|ERROR).*$} $spef_messages] 0]
  if {$refused} {
    fail "reading $where: [expr {$first eq "" ? $error : $first}]"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $spef_messages]
  if {$warnings} {
    fail "$warnings warnings reading $where, first: $first"
  }
}

# Every driver of a net with loads must be annotated in full. Drivers whose net has no load carry
# no timing and have no wire to extract.
proc has_loads {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    return 0
  }
  with_output_to_variable text { report_net [get_full_name $net] }
  expr {[regexp {Number of loads: ([0-9]+)} $text -> loads] && $loads > 0}
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts [join [regexp -all -inline -line {^Found .*$} $annotation] \n]
set counts {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq "" || ![has_loads $name]} {
    continue
  }
  set part [lindex [split $name /] 0]
  if {$part ni $bank_instances} {
    set part $design
  }
  dict incr counts "$part $section"
  puts "not annotated ($section): $name"
}
if {![regexp {Found [0-9]+ partially unannotated drivers} $annotation]} {
  fail "no annotation report"
}
if {[dict size $counts]} {
  fail "drivers without parasitics: [join [lmap {key count} $counts { string cat $count " " $key }] {, }]"
}

# Constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $sdc }
puts -nonewline $sdc_messages
if {[regexp -line {^\[(?:WARNING|ERROR).*$} $sdc_messages first]} {
  fail "reading $sdc: $first"
}
set_propagated_clock [all_clocks]

# The top's constraints derate only the top's SRAMs. The bank's SRAMs have a typical view too, so
# they get the bank's own 10%, as in the bank's timing view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells [lmap name $bank_macros { string cat */ $name }]]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells [lmap name $bank_macros { string cat */ $name }]]
if {[info exists case_constraints]} {
  eval $case_constraints
}

# Unconstrained endpoints and every other gap that check_setup finds. As in the stage checks, an
# input that the settings name as bounded by set_max_delay alone may lack an input delay. An input
# port with no load is listed as an endpoint, but no path ends there.
with_output_to_variable setup_checks { check_setup -verbose }
puts -nonewline $setup_checks
set findings {}
foreach line [split $setup_checks \n] {
  if {[regexp {^Warning: } $line]} {
    lappend findings [list $line {}]
  } elseif {[regexp {^\s+(\S+)} $line -> item] && [llength $findings]} {
    lset findings end 1 [concat [lindex $findings end 1] [list $item]]
  }
}
set gaps {}
foreach finding $findings {
  lassign $finding heading items
  if {[string match "*input ports missing set_input_delay*" $heading]} {
    set items [lmap item $items { if {$item in $check(max_delay_inputs)} continue; set item }]
  } elseif {[string match "*unconstrained endpoint*" $heading]} {
    set unused [lmap item $items {
      if {![llength [get_ports -quiet -filter "direction == input" $item]] || [has_loads $item]} continue
      set item
    }]
    if {[llength $unused]} {
      puts "inputs without a load, no endpoint: [join $unused]"
    }
    set items [lmap item $items { if {$item in $unused} continue; set item }]
  } elseif {![llength $items]} {
    lappend gaps $heading
    continue
  }
  if {[llength $items]} {
    lappend gaps "$heading [join [lrange $items 0 4]][expr {[llength $items] > 5 ? " ..." : ""}]"
  }
}
if {[llength $gaps]} {
  fail "check_setup: [join $gaps {; }]"
}

# Slack, violating endpoints and the worst path, for setup and for hold
set paths_file $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $paths_file
set figures {}
set failed 0
foreach {kind side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no $kind path"
  }
  set slack [get_property $path slack]
  set violations [sta::endpoint_violation_count $side]
  if {$slack < 0 || $violations} {
    set failed 1
  }
  lappend figures [format "%s %.1f ps, %d violating, %s to %s" $kind $slack $violations \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst slack at the endpoints of each part, against each level timed alone
set endpoints {}
foreach pin [concat [all_registers -data_pins] [get_ports [all_outputs]]] {
  set part [lindex [split [get_full_name $pin] /] 0]
  dict lappend endpoints [expr {$part in $bank_instances ? $part : $design}] $pin
}
foreach part [concat $design $bank_instances] {
  set slacks {}
  foreach {kind side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -to [dict get $endpoints $part] -sort_by_slack -group_path_count 1] 0]
    lappend slacks $kind [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  puts "endpoints in $part: [dict get $slacks setup] ps setup, [dict get $slacks hold] ps hold"
}

# Worst boundary paths of each bank: from outside into the bank, and from the bank out to the top.
# They go to a boundary file beside the verdict, one line each.
set boundary {}
foreach inst $bank_instances {
  set inside [dict get $endpoints $inst]
  set outside [concat {*}[lmap {part part_pins} $endpoints { if {$part eq $inst} continue; set part_pins }]]
  set directions [list \
    in into [get_pins $inst/* -filter "direction == input"] $inside \
    out "out of" [get_pins $inst/* -filter "direction == output"] $outside]
  foreach {direction words bank_pins ends} $directions {
    foreach {kind side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -through $bank_pins -to $ends -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} {
        fail "no $kind path $words $inst"
      }
      set line [format "%s %s %s %.1f %s %s" $inst $direction $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts "boundary $line"
      lappend boundary $line
    }
  }
  report_checks -path_delay min_max -through [get_pins $inst/*] -fields {fanout cap slew} -digits 1 >> $paths_file
}
set out [open $boundary_file w]
puts $out [join $boundary \n]
close $out

# The top's side of each bank port budget. At every bank pin the top's side is put as the delay that
# the bank's constraints would need there, counted from the mean clock arrival at the instance's own
# registers as sign-off counts it: for an input the latest and earliest arrival at the bank's first
# cells, for an output the time that the top needs before the capturing edge and after it. The
# budgets and uncertainties are those of constraints/sbm_bank.sdc, in ps. Scan groups count in
# shift mode alone, since functional mode false-paths the scan outputs.
source constraints/sbm_bank_budgets.tcl
set setup_uncertainty $bank_setup_uncertainty
set hold_uncertainty $bank_hold_uncertainty

# Mean of the registers' clock arrivals, midway between early and late. SRAMs and clock gates are
# not registers of the tree.
proc mean_arrival {inst clock macros} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![string match $inst/* [get_full_name $pin]]} continue
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell_name in $macros || [string match ICG* $cell_name]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] &&
        [string is double -strict $early] && [string is double -strict $late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    fail "no clock arrival at the $clock registers of $inst"
  }
  expr {$sum / $count}
}

# Early and late times of rising and falling data launched by the clock's rising edge, from a
# report_arrival or report_required line. Either list is empty where no path is timed.
proc edge_times {text clock} {
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {{} {}}
  }
  set early [lmap time [list $rise_early $fall_early] { if {![string is double -strict $time]} continue; set time }]
  set late [lmap time [list $rise_late $fall_late] { if {![string is double -strict $time]} continue; set time }]
  list $early $late
}

set budget_lines {}
foreach inst $bank_instances {
  foreach clock {clk ring_clk} {
    set mean($clock) [mean_arrival $inst $clock [concat $bank_macros $macro_cells]]
    set period($clock) [get_property [get_clocks $clock] period]
  }
  set worst {}
  foreach bank_pin [get_pins $inst/*] {
    set port [string range [get_full_name $bank_pin] [string length $inst/] end]
    set group ""
    foreach {name clock patterns budget modes} $bank_budgets {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set group $name
        }
      }
      if {$group ne ""} break
    }
    if {$group eq "" || $mode ni $modes} continue
    set direction [get_property $bank_pin direction]
    set leaf_pins [lmap pin [get_pins -of_objects [[$bank_pin term] net]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
      set pin
    }]
    set reference $mean($clock)
    foreach pin $leaf_pins {
      set pin_figures {}
      if {$direction eq "input"} {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        lassign [edge_times $text $clock] early late
        if {[llength $late]} {
          lappend pin_figures max [expr {[tcl::mathfunc::max {*}$late] - $reference}]
        }
        if {[llength $early]} {
          lappend pin_figures min [expr {[tcl::mathfunc::min {*}$early] - $reference}]
        }
      } else {
        with_output_to_variable text { report_required -digits 3 $pin }
        lassign [edge_times $text $clock] hold setup
        if {[llength $setup]} {
          lappend pin_figures max [expr {$period($clock) + $reference - $setup_uncertainty - [tcl::mathfunc::min {*}$setup]}]
        }
        if {[llength $hold]} {
          lappend pin_figures min [expr {$reference + $hold_uncertainty - [tcl::mathfunc::max {*}$hold]}]
        }
      }
      foreach {side figure} $pin_figures {
        set key [list $group $direction $side]
        if {![dict exists $worst $key] ||
            ($side eq "max" ? $figure > [lindex [dict get $worst $key] 0] : $figure < [lindex [dict get $worst $key] 0])} {
          dict set worst $key [list $figure $port]
        }
      }
    }
  }

  # Every group and side of this mode needs a figure
  foreach {name clock patterns budget modes} $bank_budgets {
    if {$mode ni $modes} continue
    foreach {direction side limit} [list input max [lindex $budget 0] input min [lindex $budget 1] \
        output max [lindex $budget 2] output min [lindex $budget 3]] {
      if {$limit eq "-"} continue
      if {![dict exists $worst [list $name $direction $side]]} {
        fail "no $direction -$side figure of the $name pins of $inst"
      }
      lassign [dict get $worst [list $name $direction $side]] figure port
      set line [format "%s %s %s %s %.1f %s %s" $inst $name $direction $side $figure $limit $port]
      puts "budget $line"
      lappend budget_lines $line
    }
  }
}
set out [open $budget_file w]
puts $out [join $budget_lines \n]
close $out

verdict "[expr {$failed ? "FAIL" : "PASS"}], [join $figures {; }]"
if {$failed} {
  exit 1
}
