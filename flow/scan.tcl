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
