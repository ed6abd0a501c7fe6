# Every spare cluster but the first four taken out, and one cell of the first cluster: too few
# spares, a cluster short of a type, and registers beyond 50 um of any cluster
set case_block [ord::get_db_block]
proc case_remove {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}
foreach case_inst [$case_block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$case_inst getName] -> case_cluster] && $case_cluster >= 4} {
    case_remove $case_inst
  }
}
case_remove [$case_block findInst spare_0_xor2x1_0]
