// Clock gate cell of the kit and the root gate held open, as the proofs see them

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = ENA || SE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule

// The cell with its enable tied high passes the clock
module open_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
