# Chain lengths for the scan shift testbench, as plusargs (+chain_PREFIXscan_in_0=LENGTH and so on)

lassign $argv report netlist prefix
set wanted [lrange $argv 3 end]

proc fail {message} {
  puts stderr $message
  exit 1
}

# Chain report
if {![file readable $report]} {
  fail "no chain report $report"
}
set channel [open $report]
set lengths {}
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+([0-9]+) flip-flops\s+last \S+$} $line -> scan_in scan_out clock length]} {
    fail "$report:$number: unparsed line: $line"
  }
  if {[dict exists $lengths $scan_in]} {
    fail "$report:$number: $scan_in listed twice"
  }
  dict set lengths $scan_in $length
}
close $channel

# The testbench drives exactly the chains of the report
foreach scan_in $wanted {
  if {![dict exists $lengths $scan_in]} {
    fail "$report has no chain from $scan_in"
  }
}
foreach scan_in [dict keys $lengths] {
  if {$scan_in ni $wanted} {
    fail "$report has a chain from $scan_in that the testbench doesn't drive"
  }
}

# Every scan flip-flop of the netlist sits on a chain
if {![file readable $netlist]} {
  fail "no netlist $netlist"
}
set channel [open $netlist]
set scan_flops [regexp -all -line {^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s} [read $channel]]
close $channel
set chained [tcl::mathop::+ {*}[dict values $lengths]]
if {$scan_flops != $chained} {
  fail "$netlist has $scan_flops scan flip-flops, and $report chains $chained"
}

puts [join [lmap scan_in $wanted {
  string cat "+chain_$prefix[string map {[ _ ] {}} $scan_in]=" [dict get $lengths $scan_in]
}]]
