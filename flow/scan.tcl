# Scan helpers shared by the swap and the stitch

# The clock port that reaches a flip-flop, traced back through clock gates, buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [[$driver getInst] findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$inst getName]"
}

# A flip-flop whose D comes from a flip-flop of another clock, directly or through one buffer or
# inverter, is the first stage of a synchronizer
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} {
      return 0
    }
    if {[[$source getMaster] isSequential]} {
      return [expr {[clock_port $source] ne [clock_port $inst]}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Removes a gate that drives nothing any more, and the gates before it that then drive nothing
proc remove_unloaded {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      return
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $iterm disconnect
      if {[$net getFirstOutput] ne "NULL"} {
        lappend drivers [[$net getFirstOutput] getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver [lsort -unique $drivers] {
    remove_unloaded $driver
  }
}

# The scan flip-flops of one clock tree in the order of a walk down the tree: each leaf's
# flip-flops together, a leaf's siblings next, and at each branch the nearest subtree first. Within
# a leaf the walk goes to the nearest flip-flop each step.
proc tree_order {root_net members} {
  set wanted {}
  foreach inst $members {
    dict set wanted [$inst getName] 1
  }
  set order {}
  set seen {}
  set cursor [lrange [[lindex $members 0] getLocation] 0 1]
  set stack [list $root_net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      # Clock gates pass the clock on; every other sequential cell ends the walk
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $wanted [$inst getName]]} {
          lappend sinks $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list $inst [$output getNet]]
        }
      }
    }
    # The leaf's own flip-flops, nearest first
    while {[llength $sinks]} {
      set best [lindex [lsort -integer -index 0 [lmap inst $sinks {
        lassign [$inst getLocation] x y
        list [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}] $inst
      }]] 0 1]
      lappend order $best
      set cursor [lrange [$best getLocation] 0 1]
      set sinks [lsearch -all -inline -not -exact $sinks $best]
    }
    # Children go on the stack farthest first, so the nearest is walked next
    set keyed [lmap child $children {
      lassign $child inst output
      lassign [$inst getLocation] x y
      list [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}] $output
    }]
    foreach entry [lsort -integer -decreasing -index 0 $keyed] {
      lappend stack [lindex $entry 1]
    }
  }
  if {[llength $order] != [llength $members]} {
    error "the walk down the tree of [$root_net getName] reached [llength $order] of [llength $members] scan flip-flops"
  }
  return $order
}

# The net that a chain's first flip-flop reads: the scan input port's net, through its buffers
proc chain_head {block scan_in} {
  set net [[$block findBTerm $scan_in] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} {
      error "scan input $scan_in: net [$net getName] has [llength $loads] loads"
    }
    set iterm [lindex $loads 0]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $net
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "scan input $scan_in: [[$iterm getInst] getName] is no buffer"
    }
    set net [$output getNet]
  }
}

# The cell that a chain's last flip-flop drives on the way to its scan output: the scan-out driver,
# or, where repair has taken that buffer out, the next buffer or inverter towards the port
proc chain_tail {block scan_out} {
  set net [[$block findBTerm $scan_out] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan output $scan_out: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[[$inst getMaster] isSequential] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan output $scan_out: [$inst getName] is no buffer or inverter"
    }
    set source [[$input getNet] getFirstOutput]
    if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
      return $inst
    }
    set net [$input getNet]
  }
}

# Repair can hang functional loads on a scan-out driver, which then buffers the chain's last
# flip-flop for them too. Before the chains are stitched anew, such loads move to a copy of the
# driver that stays on that flip-flop. A foreign load further down the path to the port is an error.
proc keep_driver_loads {block driver scan_out} {
  set path {}
  set net [[$block findBTerm $scan_out] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    lappend path $inst
    if {$inst eq $driver} break
    set net [[$inst findITerm A] getNet]
  }
  foreach inst $path {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $path} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    if {$inst ne $driver} {
      error "scan output $scan_out: [$inst getName] on the path to the port drives [llength $loads] other loads"
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "[regsub {_driver$} [$driver getName] {}]_loads_driver"]
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block "[$copy getName]_output"]
    [$copy findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    puts "scan output $scan_out: [llength $loads] loads of [$driver getName] moved to [$copy getName]"
  }
}

# Orders the chains of each clock after the tree is built, so that neighbours in a chain share a
# leaf of the tree where they can, and cross between leaves that are near on the tree. Each chain
# keeps its ports and its length, so its scan-out driver keeps its polarity. Writes the chain
# report anew and a report of the links that cross between leaves.
proc order_chains_on_tree {block report_file links_file} {
  global scan
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock [clock_port $inst] $inst
    }
  }
  set report [open $report_file w]
  set links [open $links_file w]
  puts $links [format "%-16s %8s %8s %8s" chain flops leaves crossings]
  dict for {clock ports} $scan(chains) {
    set flops [dict get $by_clock $clock]
    set chain_count [expr {[llength $ports] / 2}]
    set order [tree_order [[$block findBTerm $clock] getNet] $flops]

    # Each chain's present head net, length and scan-out driver
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lassign [lrange $ports [expr {2 * $chain}] [expr {2 * $chain + 1}]] scan_in scan_out
      set head [chain_head $block $scan_in]
      set driver [chain_tail $block $scan_out]
      set length 1
      set inst [[lindex [lmap iterm [$head getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getInst]
      while {1} {
        set net [[$inst findITerm QN] getNet]
        set next {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend next [$iterm getInst]
          }
        }
        # Buffers on the link: follow the one whose output leads on to an SI
        if {![llength $next]} {
          set queue [list $net]
          set seen {}
          while {[llength $queue] && ![llength $next]} {
            set queue [lassign $queue current]
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
              if {![$iterm isInputSignal]} continue
              set load [$iterm getInst]
              if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next $load
              } elseif {![[$load getMaster] isSequential] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && $load ne $driver} {
                lappend queue [[$load findITerm Y] getNet]
              }
            }
          }
        }
        if {[llength $next] > 1} {
          error "chain $scan_in: [$inst getName] feeds [llength $next] scan inputs"
        }
        if {![llength $next]} break
        set inst [lindex $next 0]
        incr length
      }
      lappend chains [list $scan_in $scan_out $head $driver $length]
    }
    set total [tcl::mathop::+ {*}[lmap chain $chains { lindex $chain 4 }]]
    if {$total != [llength $order]} {
      error "chains of $clock hold $total flip-flops, the tree [llength $order]"
    }

    # Take every scan input off its net, and drop the buffers that then drive nothing
    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [$si getNet]
        $si disconnect
      }
    }
    foreach chain $chains {
      keep_driver_loads $block [lindex $chain 3] [lindex $chain 1]
      [[lindex $chain 3] findITerm A] disconnect
    }

    # Restitch along the walk, each chain its old length
    set start 0
    foreach chain $chains {
      lassign $chain scan_in scan_out head driver length
      set members [lrange $order $start [expr {$start + $length - 1}]]
      # No chain ends on a synchronizer's first stage: such a last one moves up the chain
      for {set index [expr {$length - 1}]} {$index > 0 && [is_first_stage [lindex $members $index]]} {incr index -1} {
        set members [lreplace $members [expr {$index - 1}] $index [lindex $members $index] [lindex $members [expr {$index - 1}]]]
      }
      if {[is_first_stage [lindex $members end]]} {
        error "chain $scan_in ends on a synchronizer's first stage, [[lindex $members end] getName]"
      }
      set net $head
      set leaves {}
      set crossings 0
      set previous ""
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName].scan"]
          [$inst findITerm QN] connect $net
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict set leaves $leaf 1
        if {$previous ne "" && $leaf ne $previous} {
          incr crossings
        }
        set previous $leaf
      }
      [$driver findITerm A] connect $net
      if {[string match *_driver [$driver getName]]} {
        $driver setLocation {*}[[lindex $members end] getLocation]
        $driver setPlacementStatus PLACED
      }
      puts $report [format "%-16s %-16s %-10s %6d flip-flops  last %s" $scan_in $scan_out $clock $length [[lindex $members end] getName]]
      puts $links [format "%-16s %8d %8d %8d" $scan_in $length [dict size $leaves] $crossings]
      incr start $length
    }
    foreach net [lsort -unique $old_nets] {
      if {[$net getITermCount] + [$net getBTermCount] > 1} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        remove_unloaded [$driver getInst]
      }
    }
  }
  close $report
  close $links
}
