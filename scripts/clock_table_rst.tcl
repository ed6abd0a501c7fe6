# Clock table of one level in reStructuredText, from the rows of the slow and the fast corner

lassign $argv level table_file slow_file fast_file

proc read_rows {file} {
  if {![file readable $file]} {
    puts "CLOCK TABLE: FAIL, no rows in $file"
    exit 1
  }
  set channel [open $file]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count != 8 || ![string is double [lindex $line 2]]} {
      puts "CLOCK TABLE: FAIL, unparsed line in $file: $line"
      exit 1
    }
    dict set rows [lindex $line 0] $line
  }
  close $channel
  if {![dict size $rows]} {
    puts "CLOCK TABLE: FAIL, no rows in $file"
    exit 1
  }
  return $rows
}
set slow [read_rows $slow_file]
set fast [read_rows $fast_file]
if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
  puts "CLOCK TABLE: FAIL, the corners' rows name different groups"
  exit 1
}

# Columns
set header {Group Sinks {Insertion, SS} {Skew, SS} {Insertion, FF} {Skew, FF} Limits Result}
set body {}
set failures 0
set worst_insertion 0.0
dict for {name line} $slow {
  lassign $line -> count slow_low slow_high slow_skew insertion_limit skew_limit slow_verdict
  lassign [dict get $fast $name] -> - fast_low fast_high fast_skew - - fast_verdict
  set verdict [expr {$slow_verdict eq "PASS" && $fast_verdict eq "PASS" ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }
  set worst_insertion [expr {max($worst_insertion, $slow_high, $fast_high)}]
  lappend body [list $name $count [format "%.0f to %.0f" $slow_low $slow_high] [format %.0f $slow_skew] \
    [format "%.0f to %.0f" $fast_low $fast_high] [format %.0f $fast_skew] \
    [format "%.0f, skew %.0f" $insertion_limit $skew_limit] $verdict]
}

set widths [lmap heading $header { string length $heading }]
foreach line $body {
  set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {cells widths} {
  string trimright [join [lmap cell $cells width $widths { format "%-*s" $width $cell }] "  "]
}

set channel [open $table_file w]
puts $channel ".. Written by scripts/clock_table_rst.tcl, from the clock rows of $level\n"
puts $channel ".. table:: Clock insertion delay and skew of $level in ps, from the clock port to each sink,\n   late arrivals with the OCV derate"
puts $channel ""
puts $channel "   $rule"
puts $channel "   [table_line $header $widths]"
puts $channel "   $rule"
foreach line $body {
  puts $channel "   [table_line $line $widths]"
}
puts $channel "   $rule"
close $channel

set channel [open $table_file]
puts -nonewline [read $channel]
close $channel
if {$failures} {
  puts "CLOCK TABLE $level: FAIL, $failures of [llength $body] groups over their limits"
  exit 1
}
puts "CLOCK TABLE $level: PASS, [llength $body] groups at both corners, insertion at most [format %.0f $worst_insertion] ps"
