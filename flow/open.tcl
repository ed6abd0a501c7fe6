# Stage start: settings, views, the previous stage's database and the functional constraints

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)
set ::env(SIGNOFF_MODE) func

if {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs [kit_macro_lefs $macro_cells]] {
    read_lef $lef
  }
}
foreach lib [concat [kit_cell_libs SS] [kit_macro_libs $macro_cells]] {
  read_liberty $lib
}

# What reading the constraints says is kept for the stage checks
if {[info exists previous_stage]} {
  with_output_to_variable sdc_messages { read_sdc $sdc }
  puts -nonewline $sdc_messages
  source $kit_rc
  set_dont_use $kit_dont_use
}
