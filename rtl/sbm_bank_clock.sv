// Root clock gate of the bank, with the registered reset and wake
module sbm_bank_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic wake,
  input  logic scan_en,
  input  logic keep_open,
  input  logic busy,

  output logic bank_rst_n,
  output logic gated_clk
);

  logic wake_held;
  logic reset_held;
  logic enable;

  // Free-running registers
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
    reset_held <= !bank_rst_n;
    wake_held <= wake;
  end

  // Open while anything is in flight, on wake, when forced, and through reset plus one edge
  assign enable = busy || wake_held || keep_open || !bank_rst_n || reset_held;

  sbm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
