# The spine between u_bank0 and u_bank2 emptied of logic, so that it is a plain channel
set case_block [ord::get_db_block]
set case_north [[$case_block findInst u_bank0] getBBox]
set case_south [[$case_block findInst u_bank2] getBBox]
foreach case_inst [$case_block getInsts] {
  set case_master [$case_inst getMaster]
  if {[$case_master isBlock] || [$case_master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set case_box [$case_inst getBBox]
  set case_x [expr {([$case_box xMin] + [$case_box xMax]) / 2}]
  set case_y [expr {([$case_box yMin] + [$case_box yMax]) / 2}]
  if {$case_x >= [$case_north xMin] && $case_x <= [$case_north xMax] && $case_y >= [$case_south yMax] && $case_y <= [$case_north yMin]} {
    $case_inst setDoNotTouch 0
    foreach case_iterm [$case_inst getITerms] {
      set case_net [$case_iterm getNet]
      if {$case_net ne "NULL"} {
        $case_net setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $case_inst
  }
}
