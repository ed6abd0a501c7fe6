// Root clock gate held shut outside scan
module root_gate_shut (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (1'b0),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
