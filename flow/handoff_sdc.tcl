# The level's constraints as the timing session on the final layout resolves them, one mode and corner

source flow/handoff_open.tcl

# Port budgets count from the register next to the mean clock arrival of this corner
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $sdc }
puts -nonewline $sdc_messages
set first [first_fault $sdc_messages]
if {$first ne ""} {
  error "reading $sdc: $first"
}
set_propagated_clock [all_clocks]

set resolved $::env(HANDOFF_RESOLVED)
write_sdc -no_timestamp $resolved.sdc

# Mean arrival of each clock, for the header
set arrivals [open $resolved.arrivals w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $arrivals [format "%s %.2f" $name [mean_clock_arrival $name]]
}
close $arrivals
