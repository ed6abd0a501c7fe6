module sbm_top
  import sbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // Ingress
  input  logic                  ig_valid,
  output logic                  ig_ready,
  input  logic [CTX_BITS-1:0]   ig_ctx,
  input  logic [1:0]            ig_plane,
  input  logic [7:0]            ig_beat,
  input  logic                  ig_xor,
  input  logic [BEAT_BITS-1:0]  ig_data,

  // Egress 0
  input  logic                  eg0_req_valid,
  output logic                  eg0_req_ready,
  input  logic [CTX_BITS-1:0]   eg0_req_ctx,
  input  logic [1:0]            eg0_req_plane,
  output logic                  eg0_valid,
  input  logic                  eg0_ready,
  output logic [BEAT_BITS-1:0]  eg0_data,
  output logic [7:0]            eg0_beat,
  output logic                  eg0_last,
  output logic                  eg0_error,

  // Egress 1
  input  logic                  eg1_req_valid,
  output logic                  eg1_req_ready,
  input  logic [CTX_BITS-1:0]   eg1_req_ctx,
  input  logic [1:0]            eg1_req_plane,
  output logic                  eg1_valid,
  input  logic                  eg1_ready,
  output logic [BEAT_BITS-1:0]  eg1_data,
  output logic [7:0]            eg1_beat,
  output logic                  eg1_last,
  output logic                  eg1_error,

  // Commands
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,
  output logic                  cmd_rsp_valid,
  input  logic                  cmd_rsp_ready,
  output logic [15:0]           cmd_rsp_data,

  // Register ring
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  // Scan
  input  logic                  scan_en,
  // Scan bits 3:0 and ring scan bit 0 are the top's own chains, stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]           scan_in,
  output logic [19:0]           scan_out,
  input  logic [4:0]            ring_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]            ring_scan_out
);

  // Clocks and resets
  // The ring resets clear the crossings' synchronizers and the ring valids asynchronously and
  // all other ring logic synchronously.
  logic                               core_rst_n;
  logic [2:0]                         port_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic                               core_ring_rst_n;
  logic                               ring_sync_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                               bank_rst_n;
  logic                               bank_ring_rst_n;
  logic [3:0]                         unit_enable;
  logic [3:0]                         unit_clk;
  logic                               keep_open;
  logic                               hold_counters;

  // Control unit
  logic                               control_cmd_ready;
  logic                               control_cmd_rsp_valid;
  logic [7:0]                         reserve1;
  logic [7:0]                         reserve2;
  logic [7:0]                         reserve3;
  logic [8:0]                         free_count;
  logic                               core_ready;
  logic [2:0]                         lookup_valid;
  logic [2:0][CTX_BITS-1:0]           lookup_ctx;
  logic [2:0][PLANE_BITS-1:0]         lookup_plane;
  logic                               lookup_ingress_xor;
  logic [2:0]                         lookup_grant;
  logic [2:0]                         lookup_done;
  // Only the ingress classifies by these flags
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]                         lookup_open;
  logic [2:0]                         lookup_allocated;
  logic [2:0]                         lookup_complete;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                         lookup_hold;
  logic [2:0][SLOT_BITS-1:0]          lookup_head;
  logic [CTX_BITS-1:0]                flags_ctx;
  logic [PLANE_BITS-1:0]              flags_plane;
  logic                               flags_open;
  logic                               flags_allocated;
  logic                               flags_complete;
  logic [2:0]                         link_valid;
  logic [2:0][SLOT_BITS-1:0]          link_slot;
  logic [2:0]                         link_grant;
  logic [2:0]                         link_done;
  logic [2:0][SLOT_BITS-1:0]          link_next;
  logic                               complete_valid;
  logic [CTX_BITS-1:0]                complete_ctx;
  logic [PLANE_BITS-1:0]              complete_plane;
  logic [2:0]                         hold_end;
  logic                               ingress_hold_cancel;

  // Ingress
  logic                               ig_ready_reg;
  logic                               write_valid;
  logic [1:0]                         write_bank;
  logic                               write_xor;
  logic [SLOT_BITS-1:0]               write_slot;
  logic [1:0]                         write_sub;
  logic [BEAT_BITS-1:0]               write_data;
  logic [BANKS-1:0]                   write_credit;
  logic [4:0]                         ingress_accepted_old;
  logic [4:0]                         ingress_retired;
  logic [7:0]                         drop_closed;
  logic [7:0]                         drop_plane;
  logic [7:0]                         drop_order;
  logic                               ingress_wake;

  // Egress ports
  logic [1:0]                         req_valid;
  logic [1:0]                         req_ready_reg;
  logic [1:0][CTX_BITS-1:0]           req_ctx;
  logic [1:0][PLANE_BITS-1:0]         req_plane;
  logic [1:0]                         out_valid_reg;
  logic [1:0]                         out_ready;
  logic [1:0][BEAT_BITS-1:0]          out_data;
  logic [1:0][7:0]                    out_beat;
  logic [1:0]                         out_last;
  logic [1:0]                         out_error;
  logic [1:0]                         read_valid;
  logic [1:0][1:0]                    read_bank;
  logic [1:0][SLOT_BITS-1:0]          read_slot;
  logic [1:0][1:0]                    read_sub;
  logic [1:0][BANKS-1:0]              return_valid;
  logic [1:0][BANKS-1:0]              pop;
  logic [1:0]                         pop_select;
  logic [1:0][BEAT_BITS-1:0]          return_even_data;
  logic [1:0][BEAT_BITS-1:0]          return_odd_data;
  logic [1:0]                         egress_accepted;
  logic [1:0]                         egress_busy;
  logic [1:0][7:0]                    error_beats;
  logic [1:0]                         egress_wake;

  // Banks
  logic [BANKS-1:0]                   bank_wake;
  logic [BANKS-1:0]                   bank_wr_valid;
  logic [BANKS-1:0]                   bank_wr_xor;
  logic [BANKS-1:0][SLOT_BITS-1:0]    bank_wr_slot;
  logic [BANKS-1:0][1:0]              bank_wr_sub;
  logic [BANKS-1:0][BEAT_BITS-1:0]    bank_wr_data;
  logic [BANKS-1:0]                   bank_wr_credit;
  logic [1:0][BANKS-1:0]              bank_rd_valid;
  logic [1:0][BANKS-1:0][SLOT_BITS-1:0] bank_rd_slot;
  logic [1:0][BANKS-1:0][1:0]         bank_rd_sub;
  logic [1:0][BANKS-1:0]              bank_rd_older;
  logic [1:0][BANKS-1:0]              bank_ret_valid;
  logic [1:0][BANKS-1:0][BEAT_BITS-1:0] bank_ret_data;
  logic [1:0][BANKS-1:0]              bank_ret_pop;

  // Register ring
  logic [BANKS:0]                     ring_valid;
  logic [BANKS:0][7:0]                ring_data;
  logic                               ring_out_valid_reg;

  sbm_clock_reset u_clock_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .keep_open       (keep_open),
    .unit_enable     (unit_enable),
    .unit_clk        (unit_clk),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .core_ring_rst_n (core_ring_rst_n),
    .ring_sync_rst_n (ring_sync_rst_n),
    .bank_rst_n      (bank_rst_n),
    .bank_ring_rst_n (bank_ring_rst_n)
  );

  sbm_top_registers u_registers (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_sync_rst_n),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_ring_rst_n    (core_ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .chain_out_valid    (ring_valid[0]),
    .chain_out_data     (ring_data[0]),
    .chain_in_valid     (ring_valid[BANKS]),
    .chain_in_data      (ring_data[BANKS]),
    .ring_out_valid_reg (ring_out_valid_reg),
    .ring_out_data      (ring_out_data),
    .hold_counters      (hold_counters),
    .keep_open          (keep_open),
    .reserve1           (reserve1),
    .reserve2           (reserve2),
    .reserve3           (reserve3),
    .drop_closed        (drop_closed),
    .drop_plane         (drop_plane),
    .drop_order         (drop_order),
    .error_beats0       (error_beats[0]),
    .error_beats1       (error_beats[1]),
    .free_count         (free_count),
    .core_ready         (core_ready)
  );

  sbm_control u_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .gate_keep_open      (keep_open),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (control_cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_rsp_valid       (control_cmd_rsp_valid),
    .cmd_rsp_ready       (cmd_rsp_ready),
    .cmd_rsp_data        (cmd_rsp_data),
    .reserve1            (reserve1),
    .reserve2            (reserve2),
    .reserve3            (reserve3),
    .free_count          (free_count),
    .core_ready          (core_ready),
    .lookup_valid        (lookup_valid),
    .lookup_ctx          (lookup_ctx),
    .lookup_plane        (lookup_plane),
    .lookup_ingress_xor  (lookup_ingress_xor),
    .lookup_grant        (lookup_grant),
    .lookup_done         (lookup_done),
    .lookup_open         (lookup_open),
    .lookup_allocated    (lookup_allocated),
    .lookup_complete     (lookup_complete),
    .lookup_hold         (lookup_hold),
    .lookup_head         (lookup_head),
    .flags_ctx           (flags_ctx),
    .flags_plane         (flags_plane),
    .flags_open          (flags_open),
    .flags_allocated     (flags_allocated),
    .flags_complete      (flags_complete),
    .link_valid          (link_valid),
    .link_slot           (link_slot),
    .link_grant          (link_grant),
    .link_done           (link_done),
    .link_next           (link_next),
    .complete_valid      (complete_valid),
    .complete_ctx        (complete_ctx),
    .complete_plane      (complete_plane),
    .hold_end            (hold_end),
    .ingress_hold_cancel (ingress_hold_cancel)
  );

  sbm_ingress u_ingress (
    .clk              (clk),
    .gated_clk        (unit_clk[0]),
    .rst_n            (core_rst_n),
    .core_ready       (core_ready),
    .hold_counters    (hold_counters),
    .ig_valid         (ig_valid),
    .ig_ready_reg     (ig_ready_reg),
    .ig_ctx           (ig_ctx),
    .ig_plane         (ig_plane),
    .ig_beat          (ig_beat),
    .ig_xor           (ig_xor),
    .ig_data          (ig_data),
    .lookup_valid     (lookup_valid[0]),
    .lookup_ctx       (lookup_ctx[0]),
    .lookup_plane     (lookup_plane[0]),
    .lookup_xor       (lookup_ingress_xor),
    .lookup_grant     (lookup_grant[0]),
    .lookup_done      (lookup_done[0]),
    .lookup_open      (lookup_open[0]),
    .lookup_allocated (lookup_allocated[0]),
    .lookup_complete  (lookup_complete[0]),
    .lookup_hold      (lookup_hold[0]),
    .lookup_head      (lookup_head[0]),
    .flags_ctx        (flags_ctx),
    .flags_plane      (flags_plane),
    .flags_open       (flags_open),
    .flags_allocated  (flags_allocated),
    .flags_complete   (flags_complete),
    .link_valid       (link_valid[0]),
    .link_slot        (link_slot[0]),
    .link_grant       (link_grant[0]),
    .link_done        (link_done[0]),
    .link_next        (link_next[0]),
    .complete_valid   (complete_valid),
    .complete_ctx     (complete_ctx),
    .complete_plane   (complete_plane),
    .hold_end         (hold_end[0]),
    .hold_cancel      (ingress_hold_cancel),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_xor        (write_xor),
    .write_slot       (write_slot),
    .write_sub        (write_sub),
    .write_data       (write_data),
    .write_credit     (write_credit),
    .accepted_old     (ingress_accepted_old),
    .retired          (ingress_retired),
    .drop_closed      (drop_closed),
    .drop_plane       (drop_plane),
    .drop_order       (drop_order),
    .wake             (ingress_wake),
    .clock_enable     (unit_enable[0])
  );

  // Egress ports
  assign req_valid = {eg1_req_valid, eg0_req_valid};
  assign req_ctx = {eg1_req_ctx, eg0_req_ctx};
  assign req_plane = {eg1_req_plane, eg0_req_plane};
  assign out_ready = {eg1_ready, eg0_ready};

  for (genvar n = 0; n < 2; n++) begin : g_egress
    sbm_egress u_egress (
      .clk              (clk),
      .gated_clk        (unit_clk[1 + n]),
      .rst_n            (core_rst_n),
      .core_ready       (core_ready),
      .hold_counters    (hold_counters),
      .req_valid        (req_valid[n]),
      .req_ready_reg    (req_ready_reg[n]),
      .req_ctx          (req_ctx[n]),
      .req_plane        (req_plane[n]),
      .out_valid_reg    (out_valid_reg[n]),
      .out_ready        (out_ready[n]),
      .out_data         (out_data[n]),
      .out_beat         (out_beat[n]),
      .out_last         (out_last[n]),
      .out_error        (out_error[n]),
      .lookup_valid     (lookup_valid[1 + n]),
      .lookup_ctx       (lookup_ctx[1 + n]),
      .lookup_plane     (lookup_plane[1 + n]),
      .lookup_grant     (lookup_grant[1 + n]),
      .lookup_done      (lookup_done[1 + n]),
      .lookup_hold      (lookup_hold[1 + n]),
      .lookup_head      (lookup_head[1 + n]),
      .link_valid       (link_valid[1 + n]),
      .link_slot        (link_slot[1 + n]),
      .link_grant       (link_grant[1 + n]),
      .link_done        (link_done[1 + n]),
      .link_next        (link_next[1 + n]),
      .hold_end         (hold_end[1 + n]),
      .ingress_accepted_old (ingress_accepted_old),
      .ingress_retired  (ingress_retired),
      .read_valid       (read_valid[n]),
      .read_bank        (read_bank[n]),
      .read_slot        (read_slot[n]),
      .read_sub         (read_sub[n]),
      .return_valid     (return_valid[n]),
      .pop              (pop[n]),
      .pop_select       (pop_select[n]),
      .return_even_data (return_even_data[n]),
      .return_odd_data  (return_odd_data[n]),
      .accepted         (egress_accepted[n]),
      .busy             (egress_busy[n]),
      .error_beats      (error_beats[n]),
      .wake             (egress_wake[n]),
      .clock_enable     (unit_enable[1 + n])
    );
  end

  sbm_spine u_spine (
    .clk              (clk),
    .gated_clk        (unit_clk[3]),
    .rst_n            (core_rst_n),
    .ingress_wake     (ingress_wake),
    .egress_wake      (egress_wake),
    .egress_accepted  (egress_accepted),
    .egress_busy      (egress_busy),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_xor        (write_xor),
    .write_slot       (write_slot),
    .write_sub        (write_sub),
    .write_data       (write_data),
    .write_credit     (write_credit),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_slot        (read_slot),
    .read_sub         (read_sub),
    .pop              (pop),
    .pop_select       (pop_select),
    .return_valid     (return_valid),
    .return_even_data (return_even_data),
    .return_odd_data  (return_odd_data),
    .bank_wake        (bank_wake),
    .bank_wr_valid    (bank_wr_valid),
    .bank_wr_xor      (bank_wr_xor),
    .bank_wr_slot     (bank_wr_slot),
    .bank_wr_sub      (bank_wr_sub),
    .bank_wr_data     (bank_wr_data),
    .bank_wr_credit   (bank_wr_credit),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_slot     (bank_rd_slot),
    .bank_rd_sub      (bank_rd_sub),
    .bank_rd_older    (bank_rd_older),
    .bank_ret_valid   (bank_ret_valid),
    .bank_ret_data    (bank_ret_data),
    .bank_ret_pop     (bank_ret_pop),
    .clock_enable     (unit_enable[3])
  );

  // Banks
  sbm_bank u_bank0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n),
    .ring_rst_n     (bank_ring_rst_n),
    .wake           (bank_wake[0]),
    .bank_id        (2'd0),
    .wr_valid       (bank_wr_valid[0]),
    .wr_xor         (bank_wr_xor[0]),
    .wr_slot        (bank_wr_slot[0]),
    .wr_sub         (bank_wr_sub[0]),
    .wr_data        (bank_wr_data[0]),
    .wr_credit      (bank_wr_credit[0]),
    .rd0_valid      (bank_rd_valid[0][0]),
    .rd0_slot       (bank_rd_slot[0][0]),
    .rd0_sub        (bank_rd_sub[0][0]),
    .rd0_older      (bank_rd_older[0][0]),
    .rd1_valid      (bank_rd_valid[1][0]),
    .rd1_slot       (bank_rd_slot[1][0]),
    .rd1_sub        (bank_rd_sub[1][0]),
    .rd1_older      (bank_rd_older[1][0]),
    .ret0_valid     (bank_ret_valid[0][0]),
    .ret0_data      (bank_ret_data[0][0]),
    .ret0_pop       (bank_ret_pop[0][0]),
    .ret1_valid     (bank_ret_valid[1][0]),
    .ret1_data      (bank_ret_data[1][0]),
    .ret1_pop       (bank_ret_pop[1][0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .ring_scan_in   (ring_scan_in[1]),
    .ring_scan_out  (ring_scan_out[1])
  );

  sbm_bank u_bank1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n),
    .ring_rst_n     (bank_ring_rst_n),
    .wake           (bank_wake[1]),
    .bank_id        (2'd1),
    .wr_valid       (bank_wr_valid[1]),
    .wr_xor         (bank_wr_xor[1]),
    .wr_slot        (bank_wr_slot[1]),
    .wr_sub         (bank_wr_sub[1]),
    .wr_data        (bank_wr_data[1]),
    .wr_credit      (bank_wr_credit[1]),
    .rd0_valid      (bank_rd_valid[0][1]),
    .rd0_slot       (bank_rd_slot[0][1]),
    .rd0_sub        (bank_rd_sub[0][1]),
    .rd0_older      (bank_rd_older[0][1]),
    .rd1_valid      (bank_rd_valid[1][1]),
    .rd1_slot       (bank_rd_slot[1][1]),
    .rd1_sub        (bank_rd_sub[1][1]),
    .rd1_older      (bank_rd_older[1][1]),
    .ret0_valid     (bank_ret_valid[0][1]),
    .ret0_data      (bank_ret_data[0][1]),
    .ret0_pop       (bank_ret_pop[0][1]),
    .ret1_valid     (bank_ret_valid[1][1]),
    .ret1_data      (bank_ret_data[1][1]),
    .ret1_pop       (bank_ret_pop[1][1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ring_scan_in   (ring_scan_in[2]),
    .ring_scan_out  (ring_scan_out[2])
  );

  sbm_bank u_bank2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n),
    .ring_rst_n     (bank_ring_rst_n),
    .wake           (bank_wake[2]),
    .bank_id        (2'd2),
    .wr_valid       (bank_wr_valid[2]),
    .wr_xor         (bank_wr_xor[2]),
    .wr_slot        (bank_wr_slot[2]),
    .wr_sub         (bank_wr_sub[2]),
    .wr_data        (bank_wr_data[2]),
    .wr_credit      (bank_wr_credit[2]),
    .rd0_valid      (bank_rd_valid[0][2]),
    .rd0_slot       (bank_rd_slot[0][2]),
    .rd0_sub        (bank_rd_sub[0][2]),
    .rd0_older      (bank_rd_older[0][2]),
    .rd1_valid      (bank_rd_valid[1][2]),
    .rd1_slot       (bank_rd_slot[1][2]),
    .rd1_sub        (bank_rd_sub[1][2]),
    .rd1_older      (bank_rd_older[1][2]),
    .ret0_valid     (bank_ret_valid[0][2]),
    .ret0_data      (bank_ret_data[0][2]),
    .ret0_pop       (bank_ret_pop[0][2]),
    .ret1_valid     (bank_ret_valid[1][2]),
    .ret1_data      (bank_ret_data[1][2]),
    .ret1_pop       (bank_ret_pop[1][2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ring_scan_in   (ring_scan_in[3]),
    .ring_scan_out  (ring_scan_out[3])
  );

  sbm_bank u_bank3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (bank_rst_n),
    .ring_rst_n     (bank_ring_rst_n),
    .wake           (bank_wake[3]),
    .bank_id        (2'd3),
    .wr_valid       (bank_wr_valid[3]),
    .wr_xor         (bank_wr_xor[3]),
    .wr_slot        (bank_wr_slot[3]),
    .wr_sub         (bank_wr_sub[3]),
    .wr_data        (bank_wr_data[3]),
    .wr_credit      (bank_wr_credit[3]),
    .rd0_valid      (bank_rd_valid[0][3]),
    .rd0_slot       (bank_rd_slot[0][3]),
    .rd0_sub        (bank_rd_sub[0][3]),
    .rd0_older      (bank_rd_older[0][3]),
    .rd1_valid      (bank_rd_valid[1][3]),
    .rd1_slot       (bank_rd_slot[1][3]),
    .rd1_sub        (bank_rd_sub[1][3]),
    .rd1_older      (bank_rd_older[1][3]),
    .ret0_valid     (bank_ret_valid[0][3]),
    .ret0_data      (bank_ret_data[0][3]),
    .ret0_pop       (bank_ret_pop[0][3]),
    .ret1_valid     (bank_ret_valid[1][3]),
    .ret1_data      (bank_ret_data[1][3]),
    .ret1_pop       (bank_ret_pop[1][3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .ring_scan_in   (ring_scan_in[4]),
    .ring_scan_out  (ring_scan_out[4])
  );

  // Port outputs. Each ready and valid falls as soon as its domain's synchronized reset asserts.
  assign ig_ready = ig_ready_reg && port_rst_n[0];
  assign eg0_req_ready = req_ready_reg[0] && port_rst_n[1];
  assign eg1_req_ready = req_ready_reg[1] && port_rst_n[1];
  assign eg0_valid = out_valid_reg[0] && port_rst_n[1];
  assign eg1_valid = out_valid_reg[1] && port_rst_n[1];
  assign cmd_ready = control_cmd_ready && port_rst_n[2];
  assign cmd_rsp_valid = control_cmd_rsp_valid && port_rst_n[2];
  assign ring_out_valid = ring_out_valid_reg && ring_sync_rst_n;

  assign eg0_data = out_data[0];
  assign eg0_beat = out_beat[0];
  assign eg0_last = out_last[0];
  assign eg0_error = out_error[0];
  assign eg1_data = out_data[1];
  assign eg1_beat = out_beat[1];
  assign eg1_last = out_last[1];
  assign eg1_error = out_error[1];

  // Top scan chains
  assign scan_out[3:0] = '0;
  assign ring_scan_out[0] = 1'b0;

endmodule
