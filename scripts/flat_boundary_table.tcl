# Boundary slack of each bank instance in reStructuredText, from the boundary files of the four sessions

lassign $argv flat_dir table_file instances
set label "FLAT TIMING BOUNDARY"
file delete $table_file

proc fail {reason} {
  global label
  puts "$label: FAIL, $reason"
  exit 1
}

# Setup counts at the slow corner and hold at the fast one, in both modes
set columns {
  setup SS func {Setup, SS func}
  setup SS shift {Setup, SS shift}
  hold FF func {Hold, FF func}
  hold FF shift {Hold, FF shift}
}

set figures {}
foreach {kind corner mode heading} $columns {
  set file [file join $flat_dir ${corner}_$mode.boundary]
  if {![file readable $file]} {
    fail "no boundary file $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[catch {llength $line} count] || $count != 6 || [lindex $line 1] ni {in out} ||
        [lindex $line 2] ni {setup hold} || ![string is double -strict [lindex $line 3]]} {
      fail "unparsed line in $file: $line"
    }
    lassign $line inst direction line_kind slack
    if {$line_kind eq $kind} {
      dict set figures [list $inst $direction] $heading $slack
    }
  }
}
if {![llength $instances]} {
  fail "no bank instances named"
}

# Every instance needs a figure in every column, and none may be negative
set header {Instance Direction}
foreach {kind corner mode heading} $columns {
  lappend header $heading
}
set body {}
set negative {}
foreach key [concat {*}[lmap inst $instances { list [list $inst in] [list $inst out] }]] {
  lassign $key inst direction
  set row [list $inst [expr {$direction eq "in" ? "into the bank" : "out of the bank"}]]
  foreach {kind corner mode heading} $columns {
    if {![dict exists $figures $key] || ![dict exists $figures $key $heading]} {
      fail "no $kind figure [expr {$direction eq "in" ? "into" : "out of"}] $inst at $corner $mode"
    }
    set slack [dict get $figures $key $heading]
    if {$slack < 0} {
      lappend negative "$inst $direction $kind $corner $mode $slack ps"
    }
    lappend row [format %+.1f $slack]
  }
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
set lines [list ".. Written by scripts/flat_boundary_table.tcl, from the boundary files of the flat timing sessions" ""]
lappend lines ".. table:: Worst boundary slack of each bank instance in ps, flat" "" "   $rule" \
  "   [table_line $header $widths]" "   $rule"
foreach row $body {
  lappend lines "   [table_line $row $widths]"
}
lappend lines "   $rule"
set out [open $table_file w]
puts $out [join $lines \n]
close $out

set setup_slacks [lmap row $body { tcl::mathfunc::min {*}[lrange $row 2 3] }]
set hold_slacks [lmap row $body { tcl::mathfunc::min {*}[lrange $row 4 5] }]
set summary [format "%d instances, setup at least %.1f ps, hold at least %.1f ps" \
  [llength $instances] [tcl::mathfunc::min {*}$setup_slacks] [tcl::mathfunc::min {*}$hold_slacks]]
if {[llength $negative]} {
  puts "$label: FAIL, $summary, negative: [join $negative {, }]"
  exit 1
}
puts "$label: PASS, $summary"
