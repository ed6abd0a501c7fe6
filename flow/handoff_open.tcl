# Timing session on a level's hand-off netlist and parasitics, at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# A warning or error fails the session, except the tool messages that the hooks accept with a reason
set accepted_messages {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
proc first_fault {messages} {
  foreach line [split $messages \n] {
    if {[regexp {\[(?:WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> id] && $id ni $::accepted_messages} {
      return $line
    }
    if {[regexp {^(?:Warning|Error): } $line]} {
      return $line
    }
  }
  return ""
}

# Cells and SRAMs from the kit, hardened blocks by their own hand-off views
set lefs [concat $kit_tech_lef $kit_cell_lefs [kit_macro_lefs $macro_cells]]
set libs [concat [kit_cell_libs $corner] [kit_macro_libs $macro_cells]]
foreach block $block_cells {
  lappend lefs $handoff/$block/$block.lef
  lappend libs $handoff/$block/${block}_$corner.lib
}
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}

# Netlist and parasitics. A warning here means a missing cell, or a file of another layout.
set netlist $handoff/$level/$design.v
set spef $handoff/$level/${design}_$corner.spef
foreach file [list $netlist $spef] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
with_output_to_variable load_messages {
  read_verilog $netlist
  link_design $design
  read_spef $spef
}
puts -nonewline $load_messages
set first [first_fault $load_messages]
if {$first ne ""} {
  error "loading $netlist and $spef: $first"
}
