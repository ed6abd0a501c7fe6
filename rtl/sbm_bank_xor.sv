// XOR read-modify-write. The read stage follows the write-queue head every cycle and is valid
// when the XOR read was granted. In the next cycle the old beat, from its SRAM or forwarded
// from a pending write-back of the same beat, is XORed with the operand into the write-back
// register, which waits there for a free cycle of its sub-bank.
module sbm_bank_xor
  import sbm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      grant,
  input  logic                      same_beat,
  input  logic [SLOT_BITS-1:0]      queue_slot,
  input  logic [3:0]                queue_sub,
  input  logic [BEAT_BITS-1:0]      queue_data,

  input  logic [3:0][BEAT_BITS-1:0] sram_data,

  output logic                      read_valid,
  output logic [SLOT_BITS-1:0]      read_slot,
  output logic [3:0]                read_sub,

  input  logic                      writeback_grant,
  output logic                      writeback_valid,
  output logic [SLOT_BITS-1:0]      writeback_slot,
  output logic [3:0]                writeback_sub,
  output logic [BEAT_BITS-1:0]      writeback_data,

  output logic                      busy
);

  logic                 read_forward;
  logic [BEAT_BITS-1:0] operand;
  logic [BEAT_BITS-1:0] old_beat;

  // Read stage
  always_ff @(posedge clk) begin
    read_slot <= queue_slot;
    read_sub <= queue_sub;
    read_forward <= same_beat;
    operand <= queue_data;
  end

  // Old beat
  always_comb begin
    old_beat = {BEAT_BITS{read_forward}} & writeback_data;
    for (int s = 0; s < SUB_BANKS; s++) begin
      old_beat = old_beat | ({BEAT_BITS{read_sub[s] && !read_forward}} & sram_data[s]);
    end
  end

  // Write-back stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      read_valid <= grant;
      writeback_valid <= read_valid || (writeback_valid && !writeback_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      writeback_slot <= read_slot;
      writeback_sub <= read_sub;
      writeback_data <= old_beat ^ operand;
    end
  end

  assign busy = read_valid || writeback_valid;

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

  // A second XOR result may only replace a pending write-back of the same beat
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                   !(read_valid && writeback_valid && !writeback_grant
                     && !(read_forward && writeback_slot == read_slot && writeback_sub == read_sub)))
    else $error("XOR write-back lost");
`endif

endmodule
