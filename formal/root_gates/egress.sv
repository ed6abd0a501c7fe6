// Egress port behind g_gate[1 + PORT] of the top's clock and reset unit. The top's other units
// are cut, so their outputs and the top's inputs are free.
module root_gate_egress
  import sbm_pkg::*;
#(
  parameter int PORT = 0,
  parameter bit CHECK = 1'b0
) (
  input  logic                        clk,
  output logic                        req_ready_reg,
  output logic                        out_valid_reg,
  output logic [BEAT_BITS-1:0]        out_data,
  output logic [BEAT_INDEX_BITS-1:0]  out_beat,
  output logic                        out_last,
  output logic                        out_error,
  output logic                        lookup_valid,
  output logic [CTX_BITS-1:0]         lookup_ctx,
  output logic [PLANE_BITS-1:0]       lookup_plane,
  output logic                        link_valid,
  output logic [SLOT_BITS-1:0]        link_slot,
  output logic                        hold_end,
  output logic                        read_valid,
  output logic [1:0]                  read_bank,
  output logic [SLOT_BITS-1:0]        read_slot,
  output logic [1:0]                  read_sub,
  output logic [BANKS-1:0]            pop,
  output logic                        pop_select,
  output logic                        accepted,
  output logic                        busy,
  output logic [7:0]                  error_beats,
  output logic                        wake
);

  logic reset_holds;
  logic lookup_holds;
  logic link_holds;
  logic read_wake_holds;
  logic pop_wake_holds;
  logic select_before;

  sbm_top u_top (
    .clk (clk)
  );

  reset_contract u_reset (
    .clk   (clk),
    .rst_n (u_top.rst_n),
    .holds (reset_holds)
  );

  // Context and link answers of the control unit
  answer_contract u_lookup (
    .clk   (clk),
    .rst_n (u_top.core_rst_n),
    .valid (u_top.lookup_valid[1 + PORT]),
    .grant (u_top.lookup_grant[1 + PORT]),
    .done  (u_top.lookup_done[1 + PORT]),
    .holds (lookup_holds)
  );

  answer_contract u_link (
    .clk   (clk),
    .rst_n (u_top.core_rst_n),
    .valid (u_top.link_valid[1 + PORT]),
    .grant (u_top.link_grant[1 + PORT]),
    .done  (u_top.link_done[1 + PORT]),
    .holds (link_holds)
  );

  always_comb begin
    assume (reset_holds);
    assume (lookup_holds);
    assume (link_holds);
  end

  // Promised to the spine: reads a cycle after wake, pops two cycles after
  wake_contract u_read_wake (
    .clk            (clk),
    .sender_rst_n   (u_top.core_rst_n),
    .receiver_rst_n (1'b1),
    .wake           (u_top.egress_wake[PORT]),
    .request        (u_top.read_valid[PORT]),
    .holds          (read_wake_holds)
  );

  wake_contract #(
    .LEAD (2)
  ) u_pop_wake (
    .clk            (clk),
    .sender_rst_n   (u_top.core_rst_n),
    .receiver_rst_n (1'b1),
    .wake           (u_top.egress_wake[PORT]),
    .request        (|u_top.pop[PORT]),
    .holds          (pop_wake_holds)
  );

  always_comb begin
    if (CHECK) begin
      assert (read_wake_holds);
      assert (pop_wake_holds);
    end
  end

  // The spine takes the pop select at the edge that registers a pop
  always_ff @(posedge clk) begin
    select_before <= u_top.g_egress[PORT].u_egress.pop_select;
  end

  // Compared outputs. Data is zero while its qualifier is low.
  always_comb begin
    req_ready_reg = u_top.g_egress[PORT].u_egress.req_ready_reg;
    out_valid_reg = u_top.g_egress[PORT].u_egress.out_valid_reg;
    out_data = out_valid_reg ? u_top.g_egress[PORT].u_egress.out_data : '0;
    out_beat = out_valid_reg ? u_top.g_egress[PORT].u_egress.out_beat : '0;
    out_last = out_valid_reg ? u_top.g_egress[PORT].u_egress.out_last : '0;
    out_error = out_valid_reg ? u_top.g_egress[PORT].u_egress.out_error : '0;
    lookup_valid = u_top.g_egress[PORT].u_egress.lookup_valid;
    lookup_ctx = lookup_valid ? u_top.g_egress[PORT].u_egress.lookup_ctx : '0;
    lookup_plane = lookup_valid ? u_top.g_egress[PORT].u_egress.lookup_plane : '0;
    link_valid = u_top.g_egress[PORT].u_egress.link_valid;
    link_slot = link_valid ? u_top.g_egress[PORT].u_egress.link_slot : '0;
    hold_end = u_top.g_egress[PORT].u_egress.hold_end;
    read_valid = u_top.g_egress[PORT].u_egress.read_valid;
    read_bank = read_valid ? u_top.g_egress[PORT].u_egress.read_bank : '0;
    read_slot = read_valid ? u_top.g_egress[PORT].u_egress.read_slot : '0;
    read_sub = read_valid ? u_top.g_egress[PORT].u_egress.read_sub : '0;
    pop = u_top.g_egress[PORT].u_egress.pop;
    pop_select = |pop ? select_before : '0;
    accepted = u_top.g_egress[PORT].u_egress.accepted;
    busy = u_top.g_egress[PORT].u_egress.busy;
    error_beats = u_top.g_egress[PORT].u_egress.error_beats;
    wake = u_top.g_egress[PORT].u_egress.wake;
  end

endmodule
