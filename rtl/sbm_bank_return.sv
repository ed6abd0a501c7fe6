// Return staging of one egress port. The read stage records which sub-bank a granted read went
// to, and whether a pending XOR write-back of the same beat must replace the SRAM data. The
// result goes straight into a shift-register FIFO whose entry 0 drives the port, and a pop
// registered at the port shifts it on the next edge.
module sbm_bank_return
  import sbm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      grant,
  input  logic [SLOT_BITS-1:0]      read_slot,
  input  logic [3:0]                read_sub,

  input  logic                      xor_valid,
  input  logic [SLOT_BITS-1:0]      xor_slot,
  input  logic [3:0]                xor_sub,
  input  logic                      writeback_valid,
  input  logic [SLOT_BITS-1:0]      writeback_slot,
  input  logic [3:0]                writeback_sub,
  input  logic [BEAT_BITS-1:0]      writeback_data,

  input  logic [3:0][BEAT_BITS-1:0] sram_data,

  input  logic                      pop,
  output logic                      ret_valid,
  output logic [BEAT_BITS-1:0]      ret_data,

  output logic                      busy
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;

  logic                 forward_next;
  logic                 stage_valid;
  logic [3:0]           stage_select;
  logic                 stage_forward;
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]     entry_valid;
  logic [DEPTH-1:0]     shifted_valid;
  logic [DEPTH-1:0]     load;

  // Forwarding
  // The write-back register in the cycle after this read holds the result of the XOR now in
  // its read stage if there is one, and otherwise keeps its present beat.
  always_comb begin
    if (xor_valid) begin
      forward_next = xor_slot == read_slot && xor_sub == read_sub;
    end else begin
      forward_next = writeback_valid && writeback_slot == read_slot && writeback_sub == read_sub;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    stage_forward <= forward_next;
    stage_select <= read_sub;
  end

  always_comb begin
    beat = {BEAT_BITS{stage_forward}} & writeback_data;
    for (int s = 0; s < SUB_BANKS; s++) begin
      beat = beat | ({BEAT_BITS{stage_select[s] && !stage_forward}} & sram_data[s]);
    end
  end

  // Push position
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
        load[i] = stage_valid && !shifted_valid[i];
      end else begin
        load[i] = stage_valid && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | load;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [BEAT_BITS-1:0] next;

    if (i == DEPTH - 1) begin : g_last
      assign next = entry[i];
    end else begin : g_inner
      assign next = pop ? entry[i + 1] : entry[i];
    end

    always_ff @(posedge clk) begin
      entry[i] <= load[i] ? beat : next;
    end
  end

  assign ret_valid = entry_valid[0];
  assign ret_data = entry[0];
  assign busy = stage_valid || (|entry_valid);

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

  // Credits keep the FIFO from overflowing, and the top pops only a valid head
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(stage_valid && &shifted_valid))
    else $error("return FIFO overflow");
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(pop && !entry_valid[0]))
    else $error("return FIFO pop while empty");
`endif

endmodule
