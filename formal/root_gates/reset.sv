// The resets that the top gives its units and the banks, from the reset port's contract
module root_gate_reset (
  input  logic clk
);

  logic port_holds;
  logic core_holds;
  logic bank_holds;

  sbm_clock_reset u_clock_reset (
    .clk (clk)
  );

  reset_contract u_port (
    .clk   (clk),
    .rst_n (u_clock_reset.rst_n),
    .holds (port_holds)
  );

  reset_contract u_core (
    .clk   (clk),
    .rst_n (u_clock_reset.core_rst_n),
    .holds (core_holds)
  );

  reset_contract u_bank (
    .clk   (clk),
    .rst_n (u_clock_reset.bank_rst_n),
    .holds (bank_holds)
  );

  always_comb begin
    assume (port_holds);
    assert (core_holds);
    assert (bank_holds);
  end

endmodule
