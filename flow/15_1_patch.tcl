# Metal-only patch, step 1: connect the spare cells that the patch names and move the loads of each
# replaced net to its new driver. No cell is added, removed, moved or resized.

set previous_stage base
source flow/open.tcl

set block [ord::get_db_block]
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "$build_dir/eco/patch.tcl"}]

# Names as the netlist writes them; a bracket inside an escaped name is escaped in the database
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

set touched {}
set used {}
set added {}
set dbu [$block getDbUnitsPerMicron]
set moved 0
set channel [open $patch_file]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  switch -- [lindex $line 0] {
    spare {
      lassign $line - name master inputs output_pin output_name
      set inst [find_inst $name]
      if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
        error "patch: $name is not a spare $master"
      }
      set output [$inst findITerm $output_pin]
      if {[$output getNet] ne "NULL"} {
        error "patch: spare $name is already in use"
      }
      if {[find_net $output_name] ne "NULL"} {
        error "patch: net $output_name exists already"
      }
      $inst setDoNotTouch 0
      foreach entry $inputs {
        lassign $entry pin net_name
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || ![string match spare_* [$old getName]]} {
          error "patch: input $pin of $name is not on its tie net"
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
          error "patch: no net $net_name for $name/$pin"
        }
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
        $iterm connect $net
        touch $old
        touch $net
      }
      set net [odb::dbNet_create $block $output_name]
      $output connect $net
      touch $net
      $inst setDoNotTouch 1
      lappend used "$name $master"
    }
    new {
      # A cell that the patch adds where no spare serves, placed at its loads and legalized below
      lassign $line - name master inputs output_pin output_name x y
      if {[$block findInst $name] ne "NULL"} {
        error "patch: cell $name exists already"
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "patch: no master $master for $name"
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      foreach entry $inputs {
        lassign $entry pin net_name
        set net [find_net $net_name]
        if {$net eq "NULL"} {
          error "patch: no net $net_name for $name/$pin"
        }
        [$inst findITerm $pin] connect $net
        touch $net
      }
      if {[find_net $output_name] ne "NULL"} {
        error "patch: net $output_name exists already"
      }
      set net [odb::dbNet_create $block $output_name]
      [$inst findITerm $output_pin] connect $net
      touch $net
      lappend added $inst
      lappend used "$name $master (new)"
    }
    move {
      lassign $line - old_name new_name loads
      set old [find_net $old_name]
      set new [find_net $new_name]
      if {$old eq "NULL" || $new eq "NULL"} {
        error "patch: no net $old_name or $new_name"
      }
      foreach load $loads {
        lassign $load inst_name pin
        set iterm [[find_inst $inst_name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne $old} {
          error "patch: $inst_name/$pin is not on $old_name"
        }
        $iterm disconnect
        $iterm connect $new
        incr moved
      }
      touch $old
      touch $new
    }
    default {
      error "patch: unknown line $line"
    }
  }
}
if {![llength $used]} {
  error "patch: no cell used"
}

# New cells find legal sites among the base cells, which stay where they are. The fill goes, and
# the route stage puts it back.
if {[llength $added]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

# A spare whose inputs all left its tie keeps the tie cell with an open output, as any unused spare
set report [open $build_dir/reports/15_1_patch.rpt w]
puts $report "cells of the patch: [llength $used] ([llength $added] new, [expr {[llength $used] - [llength $added]}] spares)"
foreach entry $used {
  puts $report "  $entry"
}
puts $report "loads moved: $moved"
puts $report "nets touched: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report

set channel [open $build_dir/eco/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_db $build_dir/15_1_patch.odb
write_verilog -remove_cells [concat $fill(cells) $kit_tap_cell] $build_dir/eco/patched.v
