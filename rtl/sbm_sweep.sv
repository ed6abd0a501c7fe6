// Clears the reference and context memories after a core reset
module sbm_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_valid,
  output logic [6:0] sweep_row,
  output logic       core_ready
);

  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      sweep_row <= '0;
      core_ready <= 1'b0;
    end else if (active) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        active <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // No memory writes while reset is held
  assign sweep_valid = active & rst_n;

endmodule
