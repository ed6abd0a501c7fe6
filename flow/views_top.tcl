# Top views for chip integration: the abstract, and the timing view of this session's corner

# The folder is kept under a name of its own, because flow/open.tcl sets views to each block's
# folder. flow/views.tcl, which the bank uses, writes into the last block's folder at a level
# with blocks.
source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set view_dir $::env(BUILD_DIR)/views
file mkdir $view_dir

# Timed without input drivers, as the bank's views are
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "views: $sdc sets no driving cell to leave out"
}
set stage_sdc $view_dir/$::env(CORNER).sdc
set copy [open $stage_sdc w]
puts $copy [join $kept \n]
close $copy

# The banks are timed by their own views of this corner, as in the top's stages
set previous_stage $::env(STAGE)
source flow/open.tcl

# Extracted wires and the built tree, so that the view carries the top's clock latency
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "views: $previous_stage is not routed"
}
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc $stage_sdc
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
