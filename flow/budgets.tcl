# Bank port budgets in the top's repair
#
# The top times each bank against the bank's own timing view, so its repair would stop once a
# boundary path closes and spend whatever the bank leaves over. To hold the top to its side of
# each setup budget, every core pin of every bank gets a max delay that makes the top's slack on
# that pin its margin against the budget. These are tightening exceptions of the flow only; sign-off
# times the top without them, and flat timing measures the budgets (make flat-budgets).
#
# A max delay V in place of the period T moves the required time by V - T, so V = T - shift, where
# the shift is how much earlier than now the budget needs the data. For an input, the budget needs
# the data at the bank's mean register clock arrival plus the budget. For an output, the top must
# take data that the bank gives as late as the period after that mean, less the budget and the
# uncertainty. Both transitions count, so the larger shift is taken. The ring and scan pins keep
# hundreds of ps against their budgets in every placement and are left out. A stage takes the
# exceptions off again with budget_resets before it reports its slack.

source constraints/sbm_bank_budgets.tcl
set budget_margin 10.0
set budget_scene [expr {[llength $stage_corners] > 1 ? [list -scene [lindex $stage_corners 0]] : {}}]
set budget_corner [lindex $stage_corners 0]

# The bank's mean register clock arrival after its clock pin, from its views
set bank_clock_file [file join [file dirname $build_dir] sbm_bank views sbm_bank_clock_$budget_corner.txt]
set bank_clock [open $bank_clock_file]
set bank_mean {}
foreach line [split [read $bank_clock] \n] {
  if {[llength $line] == 3} {
    dict set bank_mean [lindex $line 0] [lindex $line 1]
  }
}
close $bank_clock
if {![dict exists $bank_mean clk]} {
  error "budgets: no clk figure in $bank_clock_file"
}

# Early and late times of the rising clock edge's data, rise and fall, from a report line
proc budget_times {text} {
  if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return {{} {}}
  }
  set early [lmap time [list $rise_early $fall_early] { if {![string is double -strict $time]} continue; set time }]
  set late [lmap time [list $rise_late $fall_late] { if {![string is double -strict $time]} continue; set time }]
  list $early $late
}

set period [get_property [get_clocks clk] period]
set budget_report {}
set budget_delays {}
set budget_resets {}
foreach inst [dict keys $macros(banks)] {
  with_output_to_variable text { report_arrival {*}$budget_scene $inst/clk }
  lassign [budget_times $text] early late
  if {![llength $early] || ![llength $late]} {
    error "budgets: no clock arrival at $inst/clk"
  }
  set mean [expr {([lindex $early 0] + [lindex $late 0]) / 2 + [dict get $bank_mean clk]}]

  foreach {group clock patterns budget modes} $bank_budgets {
    if {$clock ne "clk" || "func" ni $modes} continue
    lassign $budget input_max - output_max -
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $inst/$pattern] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && $input_max ne "-"} {
          with_output_to_variable text { report_required {*}$budget_scene $pin }
          lassign [budget_times $text] - required
          if {![llength $required]} continue
          set target [expr {$mean + $input_max - $budget_margin}]
          set shift [expr {[tcl::mathfunc::max {*}$required] - $target}]
          if {$shift <= 0} continue
          set through -to
        } elseif {$direction eq "output" && $output_max ne "-"} {
          with_output_to_variable text { report_arrival {*}$budget_scene $pin }
          lassign [budget_times $text] - arrival
          if {![llength $arrival]} continue
          set latest [expr {$mean + $period - $bank_setup_uncertainty - $output_max + $budget_margin}]
          set shift [expr {$latest - [tcl::mathfunc::min {*}$arrival]}]
          if {$shift <= 0} continue
          set through -through
        } else {
          continue
        }
        lappend budget_delays [list [format %.1f [expr {$period - $shift}]] $through $pin]
        dict lappend budget_report "$inst $group $direction" [format %.1f $shift]
      }
    }
  }
}

# Every figure is read before the first exception, since each one makes the next report time the
# whole design again
foreach delay $budget_delays {
  lassign $delay value through pin
  set_max_delay $value $through $pin
  lappend budget_resets [list $through $pin]
}
set budget_count [llength $budget_delays]
if {!$budget_count} {
  error "budgets: no bank pin was constrained"
}
set out [open $build_dir/reports/${budget_stage}_budgets.rpt w]
puts $out "bank port budgets: $budget_count pins given a max delay, margin $budget_margin ps"
puts $out "instance group direction pins largest_shift_ps"
dict for {key shifts} $budget_report {
  puts $out "$key [llength $shifts] [tcl::mathfunc::max {*}$shifts]"
}
close $out
puts "budgets: $budget_count bank pins held to their budgets"
