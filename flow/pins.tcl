# Pin order helpers shared by the pin stages

# Ports by name, bus bits in ascending order
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "pin order names $name, which is no port"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# A pin order as port names. A group that starts with "bits FIRST LAST" interleaves its buses bit
# by bit, and any other group lists ports whole.
proc pin_order {block groups} {
  set ordered {}
  foreach group $groups {
    if {[lindex $group 0] eq "bits"} {
      lassign $group - first last
      for {set bit $first} {$bit <= $last} {incr bit} {
        foreach bus [lrange $group 3 end] {
          lappend ordered "$bus\[$bit\]"
        }
      }
    } else {
      foreach name $group {
        lappend ordered {*}[port_bits $block $name]
      }
    }
  }
  return $ordered
}
