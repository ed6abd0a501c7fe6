// The holders table records the plane that the ingress and each egress port work on. A RELEASE
// cancels the ingress hold at once and marks the egress holds of its context as released. When
// the last holder of a released plane ends, exactly one decrement walk is queued for it, and the
// context stays busy until that walk is in the queue.
module sbm_holders
  import sbm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Holds taken at a lookup grant edge, heads seen one cycle later
  input  logic [2:0]                  hold_start,
  input  logic [CTX_BITS-1:0]         hold_ctx,
  input  logic [PLANE_BITS-1:0]       hold_plane,
  input  logic [2:0]                  head_valid,
  input  logic [SLOT_BITS-1:0]        head,

  input  logic [2:0]                  hold_end,
  output logic                        ingress_hold_cancel,

  // RELEASE of the command unit's context
  input  logic                        release_commit,
  input  logic [CTX_BITS-1:0]         release_ctx,
  output logic [PLANES-1:0]           deferred_planes,

  // Released context number still in use
  input  logic [CTX_BITS-1:0]         busy_ctx,
  output logic                        busy,

  // Deferred decrement walks
  output logic                        defer_valid,
  output logic [SLOT_BITS-1:0]        defer_head,
  input  logic                        defer_ready
);

  logic [2:0]                         holder_valid;
  logic [2:0][CTX_BITS-1:0]           holder_ctx;
  logic [2:1][PLANE_BITS-1:0]         holder_plane;
  logic [2:1]                         holder_released;
  logic [2:1][SLOT_BITS-1:0]          holder_head;

  logic [2:1]                         pending_valid;
  logic [2:1][CTX_BITS-1:0]           pending_ctx;
  logic [2:1][SLOT_BITS-1:0]          pending_head;

  logic                               cancel;
  logic [2:0]                         ending;
  logic [2:1]                         remaining;
  logic [2:1]                         releasing;
  logic                               same_plane;
  logic [2:1]                         generate_walk;
  logic [2:1]                         pushed;

  // Ingress hold cancelled by RELEASE, unless it ends or is replaced at this edge anyway
  assign cancel = release_commit & holder_valid[0] & (holder_ctx[0] == release_ctx)
                  & ~hold_end[0] & ~hold_start[0];

  // A new hold also ends the one it replaces
  assign ending[0] = holder_valid[0] & (hold_end[0] | hold_start[0] | cancel);
  assign ending[1] = holder_valid[1] & (hold_end[1] | hold_start[1]);
  assign ending[2] = holder_valid[2] & (hold_end[2] | hold_start[2]);
  assign remaining = holder_valid[2:1] & ~ending[2:1];

  // Egress holds that outlive the RELEASE edge defer their plane
  assign releasing[1] = release_commit & remaining[1] & (holder_ctx[1] == release_ctx);
  assign releasing[2] = release_commit & remaining[2] & (holder_ctx[2] == release_ctx);

  always_comb begin
    deferred_planes = '0;
    for (int p = 0; p < PLANES; p++) begin
      deferred_planes[p] = (releasing[1] & (holder_plane[1] == PLANE_BITS'(p)))
                           | (releasing[2] & (holder_plane[2] == PLANE_BITS'(p)));
    end
  end

  // Exactly one walk per plane when its last holder ends. If both egress holders of one plane end
  // at the same edge, egress 0 queues the walk.
  assign same_plane = (holder_ctx[1] == holder_ctx[2]) & (holder_plane[1] == holder_plane[2]);
  assign generate_walk[1] = ending[1] & holder_released[1] & ~(remaining[2] & same_plane);
  assign generate_walk[2] = ending[2] & holder_released[2] & ~(remaining[1] & same_plane)
                            & ~(generate_walk[1] & same_plane);

  // Holder registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_valid <= '0;
      holder_released <= '0;
      ingress_hold_cancel <= 1'b0;
    end else begin
      ingress_hold_cancel <= cancel;
      for (int i = 0; i < 3; i++) begin
        if (hold_start[i]) begin
          holder_valid[i] <= 1'b1;
        end else if (ending[i]) begin
          holder_valid[i] <= 1'b0;
        end
      end
      for (int i = 1; i < 3; i++) begin
        if (hold_start[i] || ending[i]) begin
          holder_released[i] <= 1'b0;
        end else if (releasing[i]) begin
          holder_released[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (hold_start[i]) begin
        holder_ctx[i] <= hold_ctx;
      end
    end
    for (int i = 1; i < 3; i++) begin
      if (hold_start[i]) begin
        holder_plane[i] <= hold_plane;
      end
      if (head_valid[i]) begin
        holder_head[i] <= head;
      end
    end
  end

  // Walks waiting for the queue, egress 0 first
  assign defer_valid = |pending_valid;
  assign defer_head = pending_valid[1] ? pending_head[1] : pending_head[2];
  assign pushed[1] = defer_ready & pending_valid[1];
  assign pushed[2] = defer_ready & pending_valid[2] & ~pending_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int i = 1; i < 3; i++) begin
        if (generate_walk[i]) begin
          pending_valid[i] <= 1'b1;
        end else if (pushed[i]) begin
          pending_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 3; i++) begin
      if (generate_walk[i]) begin
        pending_ctx[i] <= holder_ctx[i];
        pending_head[i] <= holder_head[i];
      end
    end
  end

  // Busy context number
  always_comb begin
    busy = 1'b0;
    for (int i = 1; i < 3; i++) begin
      busy = busy | (holder_valid[i] & holder_released[i] & (holder_ctx[i] == busy_ctx))
                  | (pending_valid[i] & (pending_ctx[i] == busy_ctx));
    end
  end

`ifndef SYNTHESIS
  // A holder ends at most once per stream, long after its previous walk left
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 1; i < 3; i++) begin
        assert (!(generate_walk[i] && pending_valid[i] && !pushed[i]))
          else $error("deferred walk of egress %0d lost", i - 1);
      end
    end
  end
`endif

endmodule
