# Whether an ECO report shows a repair: failing endpoints before, cells changed, nets rerouted and none failing after

lassign $argv report_file
proc fail {reason} {
  puts "ECO REPORT: FAIL, $reason"
  exit 1
}

if {![file readable $report_file]} {
  fail "no report $report_file"
}
set channel [open $report_file]
set lines [split [string trim [read $channel]] \n]
close $channel

# Verdict and changes
if {![regexp {^ECO (\S+): ([A-Z ]+),} [lindex $lines 0] -> design verdict]} {
  fail "no verdict line in $report_file"
}
if {![regexp {^changes: (\d+) cells resized, (\d+) buffers added, (\d+) cells removed, (\d+) nets rerouted$} \
    [lindex $lines 1] -> resized added removed rerouted]} {
  fail "no line of changes in $report_file"
}

# Slack rows: mode, corner, check, then worst, total and failing count before and after
set rows 0
set failing_before 0
set failing_after 0
set worst_after {}
foreach line [lrange $lines 4 end] {
  if {[catch {llength $line} count] || $count != 9 || [lindex $line 0] ni {func shift} || [lindex $line 2] ni {setup hold}
      || ![string is integer -strict [lindex $line 5]] || ![string is integer -strict [lindex $line 8]]
      || ![string is double -strict [lindex $line 6]]} {
    fail "unparsed line in $report_file: $line"
  }
  incr rows
  incr failing_before [lindex $line 5]
  incr failing_after [lindex $line 8]
  lappend worst_after [lindex $line 6]
}
if {$rows != 8} {
  fail "$rows slack rows, wanted one for setup and hold in each of two modes at two corners"
}

set worst [tcl::mathfunc::min {*}$worst_after]
set summary "$design $verdict: $failing_before failing endpoints before, $failing_after after (worst $worst ps),\
  [expr {$resized + $added + $removed}] cells changed, $rerouted nets rerouted"
if {$failing_before == 0} {
  fail "no failing endpoint before the repair, $summary"
}
if {$resized + $added + $removed == 0 || $rerouted == 0} {
  fail "nothing changed, $summary"
}
if {$failing_after > 0 || $worst < 0} {
  fail "failing endpoints after the repair, $summary"
}
puts "ECO REPORT: PASS, $summary"
