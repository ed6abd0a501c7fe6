// Contracts between the units. Each gives one flag, holds, which a unit's proof assumes and
// the proof of the unit that drives the signals asserts.

// A reset starts at power-up and, once asserted, stays asserted for at least four cycles
module reset_contract (
  input  logic clk,
  input  logic rst_n,
  output logic holds
);

  logic       powered = 1'b0;
  logic [2:0] low_cycles = 3'd0;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
    if (rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  assign holds = powered ? !(rst_n && low_cycles != 3'd0 && low_cycles != 3'd4) : !rst_n;

endmodule

// A request comes only after LEAD cycles of wake high out of the sender's reset. The receiver
// takes no notice of requests in its own reset.
module wake_contract #(
  parameter int LEAD = 1
) (
  input  logic clk,
  input  logic sender_rst_n,
  input  logic receiver_rst_n,
  input  logic wake,
  input  logic request,
  output logic holds
);

  logic [LEAD-1:0] woken = '0;

  always_ff @(posedge clk) begin
    woken <= {woken, wake && sender_rst_n};
  end

  assign holds = !receiver_rst_n || !request || &woken;

endmodule

// A shared table grants a request only while it is asked for, and answers only in the cycle
// after a grant out of reset
module answer_contract (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic grant,
  input  logic done,
  output logic holds
);

  logic granted = 1'b0;

  always_ff @(posedge clk) begin
    granted <= grant && rst_n;
  end

  assign holds = (!grant || valid) && (!done || granted);

endmodule

// A credit comes back only while one is out, counted from the end of the receiver's reset
module credit_contract (
  input  logic clk,
  input  logic rst_n,
  input  logic spent,
  input  logic returned,
  output logic holds
);

  logic [3:0] out = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out <= '0;
    end else if (spent && !returned && out != 4'd15) begin
      out <= out + 4'd1;
    end else if (returned && !spent && out != 4'd0) begin
      out <= out - 4'd1;
    end
  end

  assign holds = !rst_n || !returned || out != 4'd0;

endmodule

// A request goes out only while the sender holds a credit for it: fewer than DEPTH are out,
// counted from the end of the receiver's reset
module spend_contract #(
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic spent,
  input  logic returned,
  output logic holds
);

  logic [3:0] out = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out <= '0;
    end else if (spent && !returned && out != 4'd15) begin
      out <= out + 4'd1;
    end else if (returned && !spent && out != 4'd0) begin
      out <= out - 4'd1;
    end
  end

  assign holds = !rst_n || !spent || out < 4'(DEPTH);

endmodule

// A return FIFO is popped only at a valid head, and never on two edges in a row
module pop_contract (
  input  logic clk,
  input  logic valid,
  input  logic pop,
  output logic holds
);

  logic popped = 1'b0;

  always_ff @(posedge clk) begin
    popped <= pop;
  end

  assign holds = !pop || (valid && !popped);

endmodule

// A return FIFO shows a valid head only while a read of its bank is out. A pop takes effect in
// the bank two edges after the port shows it, so it is counted two cycles late.
module return_contract (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] read,
  input  logic [3:0] pop,
  input  logic [3:0] valid,
  output logic       holds
);

  logic [3:0][3:0] out = '0;
  logic [1:0][3:0] popped = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out <= '0;
      popped <= '0;
    end else begin
      popped <= {popped[0], pop};
      for (int b = 0; b < 4; b++) begin
        out[b] <= out[b] + 4'(read[b]) - 4'(popped[1][b]);
      end
    end
  end

  always_comb begin
    holds = 1'b1;
    for (int b = 0; b < 4; b++) begin
      holds = holds && (!rst_n || !valid[b] || out[b] != 4'd0);
    end
  end

endmodule
