# Stage start: settings, views, the previous stage's database and the functional constraints

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)
set ::env(SIGNOFF_MODE) func

# One corner a session, the slow one unless CORNER names another. A stage that repairs setup and
# hold together names its corners in stage_corners, the first one setting the units.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {![info exists stage_corners]} {
  set stage_corners [list $corner]
}

# Hardened blocks come as the abstract and timing views that their own build wrote
set block_lefs {}
set block_libs {}
foreach block $block_cells {
  set block_views [file join [file dirname $build_dir] $block views]
  lappend block_lefs $block_views/$block.lef
  foreach stage_corner $stage_corners {
    dict lappend block_libs $stage_corner $block_views/${block}_$stage_corner.lib
  }
}

if {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs [kit_macro_lefs $macro_cells] $block_lefs] {
    read_lef $lef
  }
}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
foreach stage_corner $stage_corners {
  set libs [concat [kit_cell_libs $stage_corner] [kit_macro_libs $macro_cells]]
  if {[dict exists $block_libs $stage_corner]} {
    lappend libs {*}[dict get $block_libs $stage_corner]
  }
  foreach lib $libs {
    if {[llength $stage_corners] > 1} {
      read_liberty -corner $stage_corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# What reading the constraints says is kept for the stage checks. A stage may read its own copy.
if {[info exists previous_stage]} {
  if {![info exists stage_sdc]} {
    set stage_sdc $sdc
  }
  with_output_to_variable sdc_messages { read_sdc $stage_sdc }
  puts -nonewline $sdc_messages
  source $kit_rc
  set_dont_use $kit_dont_use
}
