# The first SRAM's clock pins taken off the tree and hung on the clock port's net
set case_block [ord::get_db_block]
set case_port_net [[$case_block findBTerm clk] getNet]
set case_srams [lsort [lmap case_inst [$case_block getInsts] {
  expr {[string match fake* [[$case_inst getMaster] getName]] ? [$case_inst getName] : [continue]}
}]]
set case_sram [$case_block findInst [lindex $case_srams 0]]
foreach case_iterm [$case_sram getITerms] {
  if {[string match *clk [[$case_iterm getMTerm] getName]] && [$case_iterm getNet] ne "NULL"} {
    $case_iterm disconnect
    $case_iterm connect $case_port_net
  }
}
