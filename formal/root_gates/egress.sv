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
  logic returns_holds;
  logic invariants;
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

  // Returns of the banks, through the spine
  return_contract u_returns (
    .clk   (clk),
    .rst_n (u_top.core_rst_n),
    .read  ({4{u_top.read_valid[PORT]}} & (4'd1 << u_top.read_bank[PORT])),
    .pop   (u_top.pop[PORT]),
    .valid (u_top.return_valid[PORT]),
    .holds (returns_holds)
  );

  always_comb begin
    assume (reset_holds);
    assume (lookup_holds);
    assume (link_holds);
    assume (returns_holds);
  end

  // Invariants of the port, proved on the port alone and assumed in the comparison
  egress_invariants u_invariants (
    .rst_n          (u_top.core_rst_n),
    .busy           (u_top.g_egress[PORT].u_egress.busy),
    .streaming      (u_top.g_egress[PORT].u_egress.streaming),
    .start_pending  (u_top.g_egress[PORT].u_egress.start_pending),
    .lookup_wait    (u_top.g_egress[PORT].u_egress.lookup_wait),
    .out_valid      (u_top.g_egress[PORT].u_egress.out_valid_reg),
    .out_error      (u_top.g_egress[PORT].u_egress.out_error),
    .out_last       (u_top.g_egress[PORT].u_egress.out_last),
    .hold_end       (u_top.g_egress[PORT].u_egress.hold_end),
    .link_request   (u_top.g_egress[PORT].u_egress.link_request),
    .next_valid     (u_top.g_egress[PORT].u_egress.next_valid),
    .seen           (u_top.g_egress[PORT].u_egress.seen),
    .arrival        (u_top.g_egress[PORT].u_egress.arrival),
    .arrival_odd    (u_top.g_egress[PORT].u_egress.arrival_odd),
    .skid_count     (u_top.g_egress[PORT].u_egress.skid_count),
    .pop            (u_top.g_egress[PORT].u_egress.pop),
    .issue_index    (u_top.g_egress[PORT].u_egress.issue_index),
    .pop_index      (u_top.g_egress[PORT].u_egress.pop_index),
    .load_index     (u_top.g_egress[PORT].u_egress.load_index),
    .credit         (u_top.g_egress[PORT].u_egress.credit),
    .lookup_granted (u_lookup.granted),
    .link_granted   (u_link.granted),
    .reads_out      (u_returns.out),
    .popped         (u_returns.popped),
    .holds          (invariants)
  );

  always_comb begin
    if (CHECK) begin
      assert (invariants);
    end else begin
      assume (invariants);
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
