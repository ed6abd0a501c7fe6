# Bank port budgets by pin group, in ps, as constraints/sbm_bank.sdc sets them: clock, port
# patterns, then input -max and -min and output -max and -min, and the modes that time the group.
# The top's flow holds its side to the setup budgets, and flat timing measures both sides.
set bank_budgets {
  write_data clk {wr_data*} {620 0 - -} {func shift}
  control clk {rst_n wake wr_valid wr_xor wr_slot* wr_sub* rd0_* rd1_* ret0_pop ret1_pop wr_credit ret0_valid ret1_valid} {600 0 650 -30} {func shift}
  return_data clk {ret0_data* ret1_data*} {- - 470 -30} {func shift}
  ring_reset ring_clk {ring_rst_n} {700 0 - -} {func shift}
  ring ring_clk {bank_id* ring_in_* ring_out_*} {1500 0 1500 -30} {func shift}
  scan clk {scan_en scan_in* scan_out*} {3000 0 3000 -30} shift
  ring_scan ring_clk {ring_scan_in ring_scan_out} {3000 0 3000 -30} shift
}
set bank_setup_uncertainty 28.0
set bank_hold_uncertainty 8.0
