# Idle over sustained-workload standard-cell power of the whole design, from each level's rows

set limit 0.15
set power {load 0.0 idle 0.0}
set scopes {load {} idle {}}
foreach file $argv {
  if {![file readable $file]} {
    puts "IDLE POWER RATIO: FAIL, no rows in $file"
    exit 1
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count != 6 || [lindex $line 0] ni {load idle}
        || ![string is double -strict [lindex $line 2]]} {
      puts "IDLE POWER RATIO: FAIL, unparsed line in $file: $line"
      exit 1
    }
    lassign $line window scope cells macros annotated pinless
    dict set power $window [expr {[dict get $power $window] + $cells}]
    dict lappend scopes $window $scope
    puts [format "%-5s %-20s %8.3f mW  (macros %.3f mW left out, activity on %d nets)" $window $scope \
      [expr {1e3 * $cells}] [expr {1e3 * $macros}] $annotated]
  }
  close $channel
}

# Both windows must cover the same instances
if {![llength [dict get $scopes load]] || [lsort [dict get $scopes load]] ne [lsort [dict get $scopes idle]]} {
  puts "IDLE POWER RATIO: FAIL, the windows cover different instances"
  exit 1
}
set load [dict get $power load]
set idle [dict get $power idle]
if {$load <= 0.0} {
  puts "IDLE POWER RATIO: FAIL, no load power"
  exit 1
}
set ratio [expr {$idle / $load}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "IDLE POWER RATIO: %s, %.1f%% (idle %.3f mW over load %.3f mW), limit 15%%" $verdict \
  [expr {100 * $ratio}] [expr {1e3 * $idle}] [expr {1e3 * $load}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
