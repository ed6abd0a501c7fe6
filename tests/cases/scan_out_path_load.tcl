# Loads that repair hangs on scan_out[1]'s driver. The scan ordering must move a load on the
# driver's own output to a copy that stays on the chain's last flip-flop, and must stop where a
# load hangs on a buffer further down the path to the port.
set driver [$block findInst scan_out_1_driver]
set last_flop [[[$driver findITerm A] getNet] getFirstOutput]
set first [$block findInst u_control.u_command.row\[30\]\$_DFFE_PP_]
proc functional_load {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      return $iterm
    }
  }
  error "[$inst getName] has no functional load"
}

# A load on the driver's output
set moved_load [functional_load $first]
$moved_load disconnect
$moved_load connect [[$driver findITerm Y] getNet]
if {[catch {keep_driver_loads $block $driver {scan_out[1]}} message]} {
  puts "SCAN ORDER CASE: FAIL, a load on the driver's output stopped the stage: $message"
  exit 1
}
set copy [[[$moved_load getNet] getFirstOutput] getInst]
if {$copy eq $driver || [[$copy findITerm A] getNet] ne [[$driver findITerm A] getNet]} {
  puts "SCAN ORDER CASE: FAIL, the load on the driver's output did not move to a copy on the last flip-flop"
  exit 1
}
puts "load on the driver's output moved to [$copy getName]"

# A buffer after the driver, with a load on its output
set old_output [[$driver findITerm Y] getNet]
set middle [odb::dbNet_create $block case_scan_out_middle]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] case_scan_out_buffer]
$buffer setLocation {*}[$driver getLocation]
$buffer setPlacementStatus PLACED
[$driver findITerm Y] disconnect
[$driver findITerm Y] connect $middle
[$buffer findITerm A] connect $middle
[$buffer findITerm Y] connect $old_output
set other_load [functional_load $first]
$other_load disconnect
$other_load connect $old_output
if {[catch {keep_driver_loads $block $driver {scan_out[1]}} message]} {
  puts "SCAN ORDER CASE: stopped as it should: $message"
  exit 1
}
puts "SCAN ORDER CASE: the load on the path to the port passed"
exit 0
