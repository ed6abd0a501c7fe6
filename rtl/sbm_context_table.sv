// The context table keeps the open, allocated and complete bits of every context and plane in
// flip-flops, and the four head slots of each context in the single-port 32x46 SRAM. Lookups from
// the ingress and the egress ports take the SRAM port ahead of the command unit, and their flags
// are sampled at the grant edge, where a RELEASE of the same context wins.
// The command unit commits a plane by writing its row, which sets the plane's bits at that edge.
module sbm_context_table
  import sbm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               core_ready,
  input  logic                               sweep_valid,
  input  logic [CTX_BITS-1:0]                sweep_ctx,

  // Lookups: 0 ingress, 1 egress 0, 2 egress 1
  input  logic [2:0]                         lookup_valid,
  input  logic [2:0][CTX_BITS-1:0]           lookup_ctx,
  input  logic [2:0][PLANE_BITS-1:0]         lookup_plane,
  input  logic                               lookup_ingress_xor,
  output logic [2:0]                         lookup_grant,
  output logic [2:0]                         lookup_done,
  output logic                               lookup_open,
  output logic                               lookup_allocated,
  output logic                               lookup_complete,
  output logic [2:0]                         lookup_hold,
  output logic [SLOT_BITS-1:0]               lookup_head,

  // Hold taken at the grant edge
  output logic [2:0]                         hold_start,
  output logic [CTX_BITS-1:0]                hold_ctx,
  output logic [PLANE_BITS-1:0]              hold_plane,

  // Flags for ingress beats
  input  logic [CTX_BITS-1:0]                flags_ctx,
  input  logic [PLANE_BITS-1:0]              flags_plane,
  output logic                               flags_open,
  output logic                               flags_allocated,
  output logic                               flags_complete,

  // Plane written in full by the ingress
  input  logic                               complete_valid,
  input  logic [CTX_BITS-1:0]                complete_ctx,
  input  logic [PLANE_BITS-1:0]              complete_plane,

  // Command unit flags and commits
  input  logic [CTX_BITS-1:0]                command_ctx,
  input  logic [CTX_BITS-1:0]                command_src_ctx,
  output logic                               command_open,
  output logic [PLANES-1:0]                  command_allocated,
  output logic                               command_src_open,
  output logic [PLANES-1:0]                  command_src_allocated,
  output logic [PLANES-1:0]                  command_src_complete,
  input  logic                               open_set,
  input  logic                               release_commit,

  // Command unit memory access
  input  logic                               mem_request,
  input  logic                               mem_write,
  input  logic [CTX_BITS-1:0]                mem_ctx,
  input  logic [PLANES*SLOT_BITS-1:0]        mem_write_data,
  input  logic [PLANE_BITS-1:0]              mem_plane,
  input  logic                               mem_complete,
  output logic                               mem_grant,
  output logic [PLANES*SLOT_BITS-1:0]        mem_read_data
);

  localparam int ROW_BITS = 46;

  logic [CONTEXTS-1:0]             open;
  logic [CONTEXTS-1:0][PLANES-1:0] allocated;
  logic [CONTEXTS-1:0][PLANES-1:0] complete;

  logic                            any_grant;
  logic [CTX_BITS-1:0]             grant_ctx;
  logic [PLANE_BITS-1:0]           grant_plane;
  logic                            grant_open;
  logic                            grant_allocated;
  logic                            grant_complete;
  logic                            plane_commit;
  logic [PLANE_BITS-1:0]           done_plane;

  logic                            sram_enable;
  logic                            sram_write;
  logic [CTX_BITS-1:0]             sram_address;
  logic [ROW_BITS-1:0]             sram_write_data;
  logic [ROW_BITS-1:0]             sram_read_data;

  // Port priority
  // The ingress goes first, so that a pass never waits, but an egress port that it has held back
  // goes ahead of it until granted. The ingress can ask in every cycle (a run of beats 0), and a
  // request must still be checked within 3 cycles. An egress port asks once per request.
  // The command unit takes the port when no lookup is valid, and also ahead of the ingress in a
  // cycle that follows a lookup grant while no egress port asks (command turn). A run of beats 0
  // thus leaves a waiting command a cycle in every gap between egress lookups. The ingress waits
  // three cycles at most: two egress ports it held back, then a command turn.
  logic [2:1] held_back;
  logic [2:1] overdue;
  logic       command_turn;

  assign overdue = lookup_valid[2:1] & held_back;
  assign command_turn = mem_request & |lookup_done & ~|lookup_valid[2:1];
  assign lookup_grant[0] = core_ready & lookup_valid[0] & ~|overdue & ~command_turn;
  assign lookup_grant[1] = core_ready & lookup_valid[1] & (overdue[1] | ~(lookup_valid[0] | overdue[2]));
  assign lookup_grant[2] = core_ready & lookup_valid[2] & ~lookup_grant[1] & (overdue[2] | ~lookup_valid[0]);
  assign any_grant = |lookup_grant;
  assign mem_grant = core_ready & mem_request & (~|lookup_valid | command_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_back <= '0;
    end else begin
      held_back <= lookup_valid[2:1] & ~lookup_grant[2:1] & ({2{lookup_valid[0]}} | held_back);
    end
  end

  always_comb begin
    grant_ctx = lookup_ctx[0];
    grant_plane = lookup_plane[0];
    if (lookup_grant[1]) begin
      grant_ctx = lookup_ctx[1];
      grant_plane = lookup_plane[1];
    end else if (lookup_grant[2]) begin
      grant_ctx = lookup_ctx[2];
      grant_plane = lookup_plane[2];
    end
  end

  // Flags at the grant edge
  assign grant_open = open[grant_ctx] & ~(release_commit & (command_ctx == grant_ctx));
  assign grant_allocated = allocated[grant_ctx][grant_plane];
  assign grant_complete = complete[grant_ctx][grant_plane];

  assign hold_start[0] = lookup_grant[0] & grant_open & grant_allocated
                         & (grant_complete | ~lookup_ingress_xor);
  assign hold_start[1] = lookup_grant[1] & grant_open & grant_allocated & grant_complete;
  assign hold_start[2] = lookup_grant[2] & grant_open & grant_allocated & grant_complete;
  assign hold_ctx = grant_ctx;
  assign hold_plane = grant_plane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= '0;
      lookup_hold <= '0;
      lookup_open <= 1'b0;
      lookup_allocated <= 1'b0;
      lookup_complete <= 1'b0;
      done_plane <= '0;
    end else begin
      lookup_done <= lookup_grant;
      lookup_hold <= hold_start;
      if (any_grant) begin
        lookup_open <= grant_open;
        lookup_allocated <= grant_allocated;
        lookup_complete <= grant_complete;
        done_plane <= grant_plane;
      end
    end
  end

  assign lookup_head = sram_read_data[done_plane*SLOT_BITS +: SLOT_BITS];

  // Flag reads
  assign flags_open = open[flags_ctx];
  assign flags_allocated = allocated[flags_ctx][flags_plane];
  assign flags_complete = complete[flags_ctx][flags_plane];

  assign command_open = open[command_ctx];
  assign command_allocated = allocated[command_ctx];
  assign command_src_open = open[command_src_ctx];
  assign command_src_allocated = allocated[command_src_ctx];
  assign command_src_complete = complete[command_src_ctx];

  // Flag updates
  assign plane_commit = mem_grant & mem_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      allocated <= '0;
      complete <= '0;
    end else begin
      if (complete_valid && open[complete_ctx] && allocated[complete_ctx][complete_plane]) begin
        complete[complete_ctx][complete_plane] <= 1'b1;
      end
      if (plane_commit) begin
        allocated[mem_ctx][mem_plane] <= 1'b1;
        complete[mem_ctx][mem_plane] <= mem_complete;
      end
      if (open_set) begin
        open[command_ctx] <= 1'b1;
      end
      if (release_commit) begin
        open[command_ctx] <= 1'b0;
        allocated[command_ctx] <= '0;
        complete[command_ctx] <= '0;
      end
    end
  end

  // Head slot memory
  assign sram_enable = sweep_valid | any_grant | mem_grant;
  assign sram_write = sweep_valid | plane_commit;

  always_comb begin
    sram_address = mem_ctx;
    sram_write_data = {{(ROW_BITS - PLANES*SLOT_BITS){1'b0}}, mem_write_data};
    if (sweep_valid) begin
      sram_address = sweep_ctx;
      sram_write_data = '0;
    end else if (any_grant) begin
      sram_address = grant_ctx;
    end
  end

  sbm_sram_32x46 u_heads (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  assign mem_read_data = sram_read_data[PLANES*SLOT_BITS-1:0];

endmodule
