# Worst setup and hold slack of a level's hand-off netlist and parasitics under one SDC, at one corner

source flow/handoff_open.tcl

# The project's constraints need the tree's flag for their port budgets and leave the clocks
# ideal. The hand-off constraints must manage with neither.
set check_sdc $::env(CHECK_SDC)
if {![file isfile $check_sdc]} {
  error "no file $check_sdc"
}
set project [expr {$::env(CHECK_PROJECT) eq "1"}]
if {$project} {
  set ::clock_tree_built 1
}
with_output_to_variable sdc_messages { read_sdc $check_sdc }
puts -nonewline $sdc_messages
set first [first_fault $sdc_messages]
if {$first ne ""} {
  error "reading $check_sdc: $first"
}
if {$project} {
  set_propagated_clock [all_clocks]
}

set figures {}
foreach {kind side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $kind path"
  }
  append figures [format "%s %.3f %s %s\n" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts -nonewline $figures
set out [open $::env(CHECK_FIGURES) w]
puts -nonewline $out $figures
close $out
