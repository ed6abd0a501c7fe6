# The top's side of each bank port budget in reStructuredText, from the budget files of the four
# flat timing sessions

lassign $argv flat_dir table_file instances
set label "BANK PORT BUDGETS"
file delete $table_file

proc fail {reason} {
  global label
  puts "$label: FAIL, $reason"
  exit 1
}

# Setup sides (-max) count at the slow corner and hold sides (-min) at the fast one, the worst of
# both modes. A group that one mode leaves out has no lines in that mode's files.
set sessions {max SS func max SS shift min FF func min FF shift}
set figures {}
foreach {side corner mode} $sessions {
  set file [file join $flat_dir ${corner}_$mode.budgets]
  if {![file readable $file]} {
    fail "no budget file $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[catch {llength $line} count] || $count != 7 || [lindex $line 2] ni {input output} ||
        [lindex $line 3] ni {max min} || ![string is double -strict [lindex $line 4]] ||
        ![string is double -strict [lindex $line 5]]} {
      fail "unparsed line in $file: $line"
    }
    lassign $line inst group direction line_side figure budget port
    if {$line_side ne $side} continue
    set key [list $group $direction $side]
    dict set budgets $key $budget
    if {![dict exists $figures $key $inst] ||
        ($side eq "max" ? $figure > [lindex [dict get $figures $key $inst] 0] : $figure < [lindex [dict get $figures $key $inst] 0])} {
      dict set figures $key $inst [list $figure $port]
    }
  }
}
if {![llength $instances]} {
  fail "no bank instances named"
}
if {![dict size $figures]} {
  fail "no figures in $flat_dir"
}

# Rows by pin group, direction and side, with the worst pin of the worst instance
set header [concat Group Delay Budget $instances {{Worst pin} Result}]
set body {}
set over {}
foreach key [lsort [dict keys $figures]] {
  lassign $key group direction side
  set budget [dict get $budgets $key]
  set row [list [string map {_ " "} $group] "$direction -$side" [format %.0f $budget]]
  set worst ""
  foreach inst $instances {
    if {![dict exists $figures $key $inst]} {
      fail "no $direction -$side figure of the $group pins of $inst"
    }
    lassign [dict get $figures $key $inst] figure port
    lappend row [format %.1f $figure]
    if {$worst eq "" || ($side eq "max" ? $figure > [lindex $worst 0] : $figure < [lindex $worst 0])} {
      set worst [list $figure $inst/$port]
    }
  }
  set within [expr {$side eq "max" ? [lindex $worst 0] <= $budget : [lindex $worst 0] >= $budget}]
  if {!$within} {
    lappend over [format "%s %s -%s %.1f ps at %s against %.0f" $group $direction $side {*}$worst $budget]
  }
  lappend row [lindex $worst 1] [expr {$within ? "within" : "exceeds"}]
  lappend body $row
}

set widths [lmap heading $header { string length $heading }]
foreach row $body {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {cells widths} {
  string trimright [join [lmap cell $cells width $widths { format "%-*s" $width $cell }] "  "]
}
set lines [list ".. Written by scripts/flat_budget_table.tcl, from the budget files of the flat timing sessions" ""]
lappend lines ".. table:: The top's side of the bank's port budgets in ps, as the delay that the bank's constraints would need" \
  "" "   $rule" "   [table_line $header $widths]" "   $rule"
foreach row $body {
  lappend lines "   [table_line $row $widths]"
}
lappend lines "   $rule"
set out [open $table_file w]
puts $out [join $lines \n]
close $out

if {[llength $over]} {
  puts "$label: FAIL, [llength $over] of [llength $body] budgets exceeded: [join $over {; }]"
  exit 1
}
puts "$label: PASS, [llength $body] budgets held in [llength $instances] instances"
