// Request queue of the bank, used for each read queue and for the write queue's fields. The
// port register is the tail and is the head while no entry is stored, so a request can reach
// its SRAM in the cycle after it arrives. A request that is not granted at once moves into a
// shift register whose entry 0 is the head. The stored entries are outputs too, for the write
// queue's check of reads against queued writes.
module sbm_bank_request_queue
  import sbm_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_request,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_request,
  input  logic             grant,

  output logic [BANK_QUEUE_DEPTH-1:0] stored,
  output logic [BANK_QUEUE_DEPTH-1:0][WIDTH-1:0] stored_request
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] load;
  logic             pop;
  logic             push;

  // Head
  assign head_valid = entry_valid[0] || port_valid;
  assign head_request = entry_valid[0] ? entry[0] : port_request;

  assign pop = grant && entry_valid[0];
  assign push = port_valid && !(grant && !entry_valid[0]);

  // Valid bits
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        shifted_valid[i] = pop ? 1'b0 : entry_valid[i];
      end else begin
        shifted_valid[i] = pop ? entry_valid[i + 1] : entry_valid[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        load[i] = push && !shifted_valid[i];
      end else begin
        load[i] = push && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | load;
    end
  end

  // Entries
  // Both outcomes are formed from registers and the late pop picks one. The port request is
  // copied behind the last valid entry whether or not it is pushed, since that entry is free.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stay;
    logic [WIDTH-1:0] shift;

    if (i == 0) begin : g_first
      assign stay = !entry_valid[i] ? port_request : entry[i];
    end else begin : g_other
      assign stay = !entry_valid[i] && entry_valid[i - 1] ? port_request : entry[i];
    end

    if (i == DEPTH - 1) begin : g_last
      assign shift = port_request;
    end else begin : g_inner
      assign shift = entry_valid[i] && !entry_valid[i + 1] ? port_request : entry[i + 1];
    end

    always_ff @(posedge clk) begin
      entry[i] <= pop ? shift : stay;
    end
  end

  assign stored = entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_stored_request
    assign stored_request[i] = entry[i];
  end

`ifndef SYNTHESIS
  // Checks start after the first reset of at least eight edges. From a random start, the top's
  // registered reset can read low for up to three edges before the real reset, which resets nothing.
  logic [3:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = '0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (!rst_n && reset_edges == 4'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // Credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(push && &shifted_valid))
    else $error("request queue overflow");
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(grant && !head_valid))
    else $error("request queue grant without a head");
`endif

endmodule
