# Table of the top's buffer power by kind and class, from the rows of scripts/idle_power.tcl with
# POWER_CLASSES: each row is window, kind, class and watts

lassign $argv rows_file
if {![file readable $rows_file]} {
  puts "POWER CLASSES sbm_top: FAIL, no rows $rows_file"
  exit 1
}
set channel [open $rows_file]
set power {}
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    puts "POWER CLASSES sbm_top: FAIL, $rows_file:$number: unparsed line: $line"
    exit 1
  }
  lassign $line window kind class watts
  dict set power $class $kind $window $watts
}
close $channel
if {![dict size $power]} {
  puts "POWER CLASSES sbm_top: FAIL, $rows_file holds no rows"
  exit 1
}
puts [format "%-14s %12s %12s %12s %12s" class "hold load" "hold idle" "repair load" "repair idle"]
set totals {}
dict for {class kinds} $power {
  set cells {}
  foreach kind {hold repair} {
    foreach window {load idle} {
      set value [expr {[dict exists $kinds $kind $window] ? 1e3 * [dict get $kinds $kind $window] : 0.0}]
      lappend cells [format %.3f $value]
      if {![dict exists $totals "$kind $window"]} {
        dict set totals "$kind $window" 0.0
      }
      dict set totals "$kind $window" [expr {[dict get $totals "$kind $window"] + $value}]
    }
  }
  puts [format "%-14s %12s %12s %12s %12s" $class {*}$cells]
}
puts [format "%-14s %12.3f %12.3f %12.3f %12.3f" total [dict get $totals "hold load"] [dict get $totals "hold idle"] \
  [dict get $totals "repair load"] [dict get $totals "repair idle"]]
puts "POWER CLASSES sbm_top: [dict size $power] classes, mW at typical"
