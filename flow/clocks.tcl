# Clock helpers of the clock tree stages

# Mean of the early and late arrival of a pin's rising clock edge, in the session's time unit
proc rise_arrival {pin {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text { report_arrival {*}$options -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2.0}
}

# The SRAMs as groups that share an address, which are the two halves of one sub-bank
proc sram_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups [[[$inst findITerm {addr_in[0]}] getNet] getName] $inst
    }
  }
  set named {}
  foreach members [dict values $groups] {
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
    if {![regexp {g_sub_bank\\?\[([0-9]+)\\?\]} [[lindex $members 0] getName] -> index]} {
      error "SRAM [[lindex $members 0] getName] names no sub-bank"
    }
    dict set named $index $members
  }
  lsort -stride 2 -integer -index 0 $named
}

# Clock pins of the registers whose outputs reach the group's SRAM inputs
proc group_registers {members} {
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend inputs [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "no register drives the SRAMs [lmap inst $members { $inst getName }]"
  }
  return $registers
}
