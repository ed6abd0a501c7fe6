// Root clock gate whose enable arrives one cycle late
module root_gate_late (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_late;

  always_ff @(posedge clk) begin
    enable_late <= enable;
  end

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable_late),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
