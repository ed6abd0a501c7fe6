// The top's four root clock gates and each bank's gate held open, as if their enables were tied high
module power_gates_open;

  initial begin
    force sbm_tb.dut.\u_clock_reset.g_gate[0].u_gate.u_cell .ENA = 1'b1;
    force sbm_tb.dut.\u_clock_reset.g_gate[1].u_gate.u_cell .ENA = 1'b1;
    force sbm_tb.dut.\u_clock_reset.g_gate[2].u_gate.u_cell .ENA = 1'b1;
    force sbm_tb.dut.\u_clock_reset.g_gate[3].u_gate.u_cell .ENA = 1'b1;
    force sbm_tb.dut.u_bank0.\u_clock.u_gate.u_cell .ENA = 1'b1;
    force sbm_tb.dut.u_bank1.\u_clock.u_gate.u_cell .ENA = 1'b1;
    force sbm_tb.dut.u_bank2.\u_clock.u_gate.u_cell .ENA = 1'b1;
    force sbm_tb.dut.u_bank3.\u_clock.u_gate.u_cell .ENA = 1'b1;
  end

endmodule
