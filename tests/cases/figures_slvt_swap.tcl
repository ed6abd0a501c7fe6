# Every second logic cell swapped to its SLVT twin
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set case_db [ord::get_db]
set case_count 0
foreach case_inst [[ord::get_db_block] getInsts] {
  set case_master [$case_inst getMaster]
  if {[$case_master isBlock] || [$case_master getType] ne "CORE"} continue
  if {[incr case_count] % 2} continue
  set case_twin [$case_db findMaster [regsub {_(L|R)$} [$case_master getName] _SL]]
  if {$case_twin ne "NULL" && ![$case_inst isDoNotTouch]} {
    $case_inst swapMaster $case_twin
  }
}
