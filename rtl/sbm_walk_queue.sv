// Ordered queue of chain walks, filled by deferred releases ahead of the command unit
module sbm_walk_queue
  import sbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Deferred decrement walks
  input  logic                   defer_valid,
  input  logic [SLOT_BITS-1:0]   defer_head,
  output logic                   defer_ready,

  // Command unit walks
  input  logic                   command_valid,
  input  logic                   command_alloc,
  input  logic                   command_update,
  input  logic                   command_decrement,
  input  logic [SLOT_BITS-1:0]   command_head,
  input  logic [STAGE_BITS-1:0]  command_stage,
  output logic                   command_ready,

  // Oldest walk
  output logic                   walk_valid,
  output logic                   walk_alloc,
  output logic                   walk_update,
  output logic                   walk_decrement,
  output logic                   walk_command,
  output logic [SLOT_BITS-1:0]   walk_head,
  output logic [STAGE_BITS-1:0]  walk_stage,
  input  logic                   walk_pop
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 4 + SLOT_BITS + STAGE_BITS;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [2:0]                       write_pointer;
  logic [2:0]                       read_pointer;
  logic [3:0]                       used;
  logic [3:0]                       used_up;
  logic [3:0]                       used_down;
  logic                             full;
  logic                             push;
  logic [ENTRY_BITS-1:0]            push_entry;

  assign full = used[3];
  assign used_up = used + 4'd1;
  assign used_down = used - 4'd1;
  assign defer_ready = ~full;
  assign command_ready = ~full & ~defer_valid;
  assign push = (defer_valid | command_valid) & ~full;

  always_comb begin
    if (defer_valid) begin
      push_entry = {1'b0, 1'b1, 1'b1, 1'b0, defer_head, {STAGE_BITS{1'b0}}};
    end else begin
      push_entry = {command_alloc, command_update, command_decrement, 1'b1, command_head,
                    command_stage};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (walk_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !walk_pop) begin
        used <= used_up;
      end else if (walk_pop && !push) begin
        used <= used_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_entry;
    end
  end

  assign walk_valid = (used != '0);
  assign {walk_alloc, walk_update, walk_decrement, walk_command, walk_head, walk_stage}
         = entries[read_pointer];

endmodule
