// Ingress port behind g_gate[0] of the top's clock and reset unit. The top's other units are
// cut, so their outputs and the top's inputs are free.
module root_gate_ingress
  import sbm_pkg::*;
#(
  parameter bit CHECK = 1'b0
) (
  input  logic                        clk,
  output logic                        ig_ready_reg,
  output logic                        lookup_valid,
  output logic [CTX_BITS-1:0]         lookup_ctx,
  output logic [PLANE_BITS-1:0]       lookup_plane,
  output logic                        lookup_xor,
  output logic                        flags_taken,
  output logic [CTX_BITS-1:0]         flags_ctx,
  output logic [PLANE_BITS-1:0]       flags_plane,
  output logic                        link_valid,
  output logic [SLOT_BITS-1:0]        link_slot,
  output logic                        complete_valid,
  output logic [CTX_BITS-1:0]         complete_ctx,
  output logic [PLANE_BITS-1:0]       complete_plane,
  output logic                        hold_end,
  output logic                        write_valid,
  output logic [1:0]                  write_bank,
  output logic                        write_xor,
  output logic [SLOT_BITS-1:0]        write_slot,
  output logic [1:0]                  write_sub,
  output logic [BEAT_BITS-1:0]        write_data,
  output logic [4:0]                  accepted_old,
  output logic [4:0]                  retired,
  output logic [7:0]                  drop_closed,
  output logic [7:0]                  drop_plane,
  output logic [7:0]                  drop_order,
  output logic                        wake
);

  logic reset_holds;
  logic lookup_holds;
  logic link_holds;
  logic [BANKS-1:0] credit_holds;
  logic write_wake_holds;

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
    .valid (u_top.lookup_valid[0]),
    .grant (u_top.lookup_grant[0]),
    .done  (u_top.lookup_done[0]),
    .holds (lookup_holds)
  );

  answer_contract u_link (
    .clk   (clk),
    .rst_n (u_top.core_rst_n),
    .valid (u_top.link_valid[0]),
    .grant (u_top.link_grant[0]),
    .done  (u_top.link_done[0]),
    .holds (link_holds)
  );

  // Write credits of the banks, through the spine
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    credit_contract u_credit (
      .clk      (clk),
      .rst_n    (u_top.core_rst_n),
      .spent    (u_top.write_valid && u_top.write_bank == 2'(b)),
      .returned (u_top.write_credit[b]),
      .holds    (credit_holds[b])
    );
  end

  always_comb begin
    assume (reset_holds);
    assume (lookup_holds);
    assume (link_holds);
    assume (&credit_holds);
  end

  // Promised to the spine: writes a cycle after wake
  wake_contract u_write_wake (
    .clk            (clk),
    .sender_rst_n   (u_top.core_rst_n),
    .receiver_rst_n (1'b1),
    .wake           (u_top.ingress_wake),
    .request        (u_top.write_valid),
    .holds          (write_wake_holds)
  );

  always_comb begin
    if (CHECK) begin
      assert (write_wake_holds);
    end
  end

  // Compared outputs. Data is zero while its qualifier is low. The flag address has no valid
  // of its own: the ingress samples the control unit's answer as a beat leaves the source.
  always_comb begin
    ig_ready_reg = u_top.u_ingress.ig_ready_reg;
    lookup_valid = u_top.u_ingress.lookup_valid;
    lookup_ctx = lookup_valid ? u_top.u_ingress.lookup_ctx : '0;
    lookup_plane = lookup_valid ? u_top.u_ingress.lookup_plane : '0;
    lookup_xor = lookup_valid ? u_top.u_ingress.lookup_xor : '0;
    flags_taken = u_top.u_ingress.take_source;
    flags_ctx = flags_taken ? u_top.u_ingress.flags_ctx : '0;
    flags_plane = flags_taken ? u_top.u_ingress.flags_plane : '0;
    link_valid = u_top.u_ingress.link_valid;
    link_slot = link_valid ? u_top.u_ingress.link_slot : '0;
    complete_valid = u_top.u_ingress.complete_valid;
    complete_ctx = complete_valid ? u_top.u_ingress.complete_ctx : '0;
    complete_plane = complete_valid ? u_top.u_ingress.complete_plane : '0;
    hold_end = u_top.u_ingress.hold_end;
    write_valid = u_top.u_ingress.write_valid;
    write_bank = write_valid ? u_top.u_ingress.write_bank : '0;
    write_xor = write_valid ? u_top.u_ingress.write_xor : '0;
    write_slot = write_valid ? u_top.u_ingress.write_slot : '0;
    write_sub = write_valid ? u_top.u_ingress.write_sub : '0;
    write_data = write_valid ? u_top.u_ingress.write_data : '0;
    accepted_old = u_top.u_ingress.accepted_old;
    retired = u_top.u_ingress.retired;
    drop_closed = u_top.u_ingress.drop_closed;
    drop_plane = u_top.u_ingress.drop_plane;
    drop_order = u_top.u_ingress.drop_order;
    wake = u_top.u_ingress.wake;
  end

endmodule
