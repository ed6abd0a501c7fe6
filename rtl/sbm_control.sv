module sbm_control
  import sbm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               gate_keep_open,

  // Command port, registered in here
  input  logic                               cmd_valid,
  output logic                               cmd_ready,
  // Bits 35:0 of the command word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                        cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               cmd_rsp_valid,
  input  logic                               cmd_rsp_ready,
  output logic [15:0]                        cmd_rsp_data,

  // Configuration and status, core side of the ring crossing
  input  logic [7:0]                         reserve1,
  input  logic [7:0]                         reserve2,
  input  logic [7:0]                         reserve3,
  output logic [8:0]                         free_count,
  output logic                               core_ready,

  // Context lookups: 0 ingress, 1 egress 0, 2 egress 1
  input  logic [2:0]                         lookup_valid,
  input  logic [2:0][CTX_BITS-1:0]           lookup_ctx,
  input  logic [2:0][PLANE_BITS-1:0]         lookup_plane,
  input  logic                               lookup_ingress_xor,
  output logic [2:0]                         lookup_grant,
  output logic [2:0]                         lookup_done,
  output logic [2:0]                         lookup_open,
  output logic [2:0]                         lookup_allocated,
  output logic [2:0]                         lookup_complete,
  output logic [2:0]                         lookup_hold,
  output logic [2:0][SLOT_BITS-1:0]          lookup_head,

  // Flag check for ingress beats other than beat 0
  input  logic [CTX_BITS-1:0]                flags_ctx,
  input  logic [PLANE_BITS-1:0]              flags_plane,
  output logic                               flags_open,
  output logic                               flags_allocated,
  output logic                               flags_complete,

  // Chain link reads: 0 ingress, 1 egress 0, 2 egress 1
  input  logic [2:0]                         link_valid,
  input  logic [2:0][SLOT_BITS-1:0]          link_slot,
  output logic [2:0]                         link_grant,
  output logic [2:0]                         link_done,
  output logic [2:0][SLOT_BITS-1:0]          link_next,

  // Ingress stored beat 143 of a write pass
  input  logic                               complete_valid,
  input  logic [CTX_BITS-1:0]                complete_ctx,
  input  logic [PLANE_BITS-1:0]              complete_plane,

  // Holds: a unit ends its hold; RELEASE ends the ingress hold
  input  logic [2:0]                         hold_end,
  output logic                               ingress_hold_cancel
);

  // Sweep
  logic                                      sweep_valid;
  logic [6:0]                                sweep_row;

  // Command unit to context table
  logic [CTX_BITS-1:0]                       command_ctx;
  logic [CTX_BITS-1:0]                       command_src_ctx;
  logic                                      command_open;
  logic [PLANES-1:0]                         command_allocated;
  logic                                      command_src_open;
  logic [PLANES-1:0]                         command_src_allocated;
  logic [PLANES-1:0]                         command_src_complete;
  logic                                      open_set;
  logic                                      release_commit;
  logic                                      mem_request;
  logic                                      mem_write;
  logic [CTX_BITS-1:0]                       mem_ctx;
  logic [PLANES*SLOT_BITS-1:0]               mem_write_data;
  logic [PLANE_BITS-1:0]                     mem_plane;
  logic                                      mem_complete;
  logic                                      mem_grant;
  logic [PLANES*SLOT_BITS-1:0]               mem_read_data;

  // Lookup results, shared by the three units
  logic                                      result_open;
  logic                                      result_allocated;
  logic                                      result_complete;
  logic [SLOT_BITS-1:0]                      result_head;

  // Holds
  logic [2:0]                                hold_start;
  logic [CTX_BITS-1:0]                       hold_ctx;
  logic [PLANE_BITS-1:0]                     hold_plane;
  logic                                      busy;
  logic [PLANES-1:0]                         deferred_planes;
  logic                                      defer_valid;
  logic [SLOT_BITS-1:0]                      defer_head;
  logic                                      defer_ready;

  // Allocator
  logic                                      quota_valid;
  logic [STAGES-1:0]                         quota_ok;
  logic                                      pick_start;
  logic [STAGE_BITS-1:0]                     pick_stage;
  logic                                      pick_done;
  logic [SLOTS_PER_PLANE-1:0][SLOT_BITS-1:0] alloc_slots;
  logic                                      freed_valid;
  logic [SLOT_BITS-1:0]                      freed_slot;
  logic [STAGE_BITS-1:0]                     freed_stage;

  // Walks
  logic                                      push_valid;
  logic                                      push_alloc;
  logic                                      push_update;
  logic                                      push_decrement;
  logic [SLOT_BITS-1:0]                      push_head;
  logic [STAGE_BITS-1:0]                     push_stage;
  logic                                      push_ready;
  logic                                      walk_valid;
  logic                                      walk_alloc;
  logic                                      walk_update;
  logic                                      walk_decrement;
  logic                                      walk_command;
  logic [SLOT_BITS-1:0]                      walk_head;
  logic [STAGE_BITS-1:0]                     walk_stage;
  logic                                      walk_pop;
  logic                                      walk_done;
  logic [COUNT_BITS-1:0]                     walk_count;

  // Reference unit clock
  logic                                      reference_enable;
  logic                                      reference_reset_held;
  logic                                      reference_clk;

  sbm_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep_valid (sweep_valid),
    .sweep_row   (sweep_row),
    .core_ready  (core_ready)
  );

  sbm_command u_command (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_ready            (core_ready),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_data              (cmd_data[63:CMD_SRC_PLANE_LSB]),
    .cmd_rsp_valid         (cmd_rsp_valid),
    .cmd_rsp_ready         (cmd_rsp_ready),
    .cmd_rsp_data          (cmd_rsp_data),
    .command_ctx           (command_ctx),
    .command_src_ctx       (command_src_ctx),
    .command_open          (command_open),
    .command_allocated     (command_allocated),
    .command_src_open      (command_src_open),
    .command_src_allocated (command_src_allocated),
    .command_src_complete  (command_src_complete),
    .open_set              (open_set),
    .release_commit        (release_commit),
    .mem_request           (mem_request),
    .mem_write             (mem_write),
    .mem_ctx               (mem_ctx),
    .mem_write_data        (mem_write_data),
    .mem_plane             (mem_plane),
    .mem_complete          (mem_complete),
    .mem_grant             (mem_grant),
    .mem_read_data         (mem_read_data),
    .busy                  (busy),
    .deferred_planes       (deferred_planes),
    .quota_valid           (quota_valid),
    .quota_ok              (quota_ok),
    .pick_start            (pick_start),
    .pick_stage            (pick_stage),
    .pick_done             (pick_done),
    .alloc_head            (alloc_slots[0]),
    .walk_valid            (push_valid),
    .walk_alloc            (push_alloc),
    .walk_update           (push_update),
    .walk_decrement        (push_decrement),
    .walk_head             (push_head),
    .walk_stage            (push_stage),
    .walk_ready            (push_ready),
    .walk_done             (walk_done),
    .walk_count            (walk_count)
  );

  sbm_context_table u_context_table (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_ready            (core_ready),
    .sweep_valid           (sweep_valid),
    .sweep_ctx             (sweep_row[CTX_BITS-1:0]),
    .lookup_valid          (lookup_valid),
    .lookup_ctx            (lookup_ctx),
    .lookup_plane          (lookup_plane),
    .lookup_ingress_xor    (lookup_ingress_xor),
    .lookup_grant          (lookup_grant),
    .lookup_done           (lookup_done),
    .lookup_open           (result_open),
    .lookup_allocated      (result_allocated),
    .lookup_complete       (result_complete),
    .lookup_hold           (lookup_hold),
    .lookup_head           (result_head),
    .hold_start            (hold_start),
    .hold_ctx              (hold_ctx),
    .hold_plane            (hold_plane),
    .flags_ctx             (flags_ctx),
    .flags_plane           (flags_plane),
    .flags_open            (flags_open),
    .flags_allocated       (flags_allocated),
    .flags_complete        (flags_complete),
    .complete_valid        (complete_valid),
    .complete_ctx          (complete_ctx),
    .complete_plane        (complete_plane),
    .command_ctx           (command_ctx),
    .command_src_ctx       (command_src_ctx),
    .command_open          (command_open),
    .command_allocated     (command_allocated),
    .command_src_open      (command_src_open),
    .command_src_allocated (command_src_allocated),
    .command_src_complete  (command_src_complete),
    .open_set              (open_set),
    .release_commit        (release_commit),
    .mem_request           (mem_request),
    .mem_write             (mem_write),
    .mem_ctx               (mem_ctx),
    .mem_write_data        (mem_write_data),
    .mem_plane             (mem_plane),
    .mem_complete          (mem_complete),
    .mem_grant             (mem_grant),
    .mem_read_data         (mem_read_data)
  );

  assign lookup_open = {3{result_open}};
  assign lookup_allocated = {3{result_allocated}};
  assign lookup_complete = {3{result_complete}};
  assign lookup_head = {3{result_head}};

  sbm_holders u_holders (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hold_start          (hold_start),
    .hold_ctx            (hold_ctx),
    .hold_plane          (hold_plane),
    .head_valid          (lookup_done & lookup_hold),
    .head                (result_head),
    .hold_end            (hold_end),
    .ingress_hold_cancel (ingress_hold_cancel),
    .release_commit      (release_commit),
    .release_ctx         (command_ctx),
    .deferred_planes     (deferred_planes),
    .busy_ctx            (command_ctx),
    .busy                (busy),
    .defer_valid         (defer_valid),
    .defer_head          (defer_head),
    .defer_ready         (defer_ready)
  );

  sbm_allocator u_allocator (
    .clk         (clk),
    .rst_n       (rst_n),
    .reserve1    (reserve1),
    .reserve2    (reserve2),
    .reserve3    (reserve3),
    .quota_valid (quota_valid),
    .quota_ok    (quota_ok),
    .pick_start  (pick_start),
    .pick_stage  (pick_stage),
    .pick_done   (pick_done),
    .alloc_slots (alloc_slots),
    .freed_valid (freed_valid),
    .freed_slot  (freed_slot),
    .freed_stage (freed_stage),
    .free_count  (free_count)
  );

  sbm_walk_queue u_walk_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .defer_valid       (defer_valid),
    .defer_head        (defer_head),
    .defer_ready       (defer_ready),
    .command_valid     (push_valid),
    .command_alloc     (push_alloc),
    .command_update    (push_update),
    .command_decrement (push_decrement),
    .command_head      (push_head),
    .command_stage     (push_stage),
    .command_ready     (push_ready),
    .walk_valid        (walk_valid),
    .walk_alloc        (walk_alloc),
    .walk_update       (walk_update),
    .walk_decrement    (walk_decrement),
    .walk_command      (walk_command),
    .walk_head         (walk_head),
    .walk_stage        (walk_stage),
    .walk_pop          (walk_pop)
  );

  // Root clock gate of the reference unit, open through reset and one edge after it
  always_ff @(posedge clk) begin
    reference_reset_held <= !rst_n;
  end

  sbm_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_enable || !rst_n || reference_reset_held || gate_keep_open),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  sbm_reference_unit u_reference_unit (
    .clk            (reference_clk),
    .rst_n          (rst_n),
    .sweep_valid    (sweep_valid),
    .sweep_row      (sweep_row),
    .link_valid     (link_valid),
    .link_slot      (link_slot),
    .link_grant     (link_grant),
    .link_done      (link_done),
    .link_next      (link_next),
    .walk_valid     (walk_valid),
    .walk_alloc     (walk_alloc),
    .walk_update    (walk_update),
    .walk_decrement (walk_decrement),
    .walk_command   (walk_command),
    .walk_head      (walk_head),
    .walk_stage     (walk_stage),
    .walk_pop       (walk_pop),
    .alloc_slots    (alloc_slots),
    .freed_valid    (freed_valid),
    .freed_slot     (freed_slot),
    .freed_stage    (freed_stage),
    .walk_done      (walk_done),
    .walk_count     (walk_count),
    .clock_enable   (reference_enable)
  );

endmodule
