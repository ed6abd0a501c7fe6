// Write credits at each bank's ports, kept by the ingress through the spine. The egress ports,
// the control unit and the banks are cut.
module root_gate_write_side
  import sbm_pkg::*;
(
  input  logic clk
);

  logic             reset_holds;
  logic             lookup_holds;
  logic             link_holds;
  logic [BANKS-1:0] credit_holds;
  logic [BANKS-1:0] write_holds;

  sbm_top u_top (
    .clk (clk)
  );

  reset_contract u_reset (
    .clk   (clk),
    .rst_n (u_top.rst_n),
    .holds (reset_holds)
  );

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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    credit_contract u_credit (
      .clk      (clk),
      .rst_n    (u_top.core_rst_n),
      .spent    (u_top.write_valid && u_top.write_bank == 2'(b)),
      .returned (u_top.write_credit[b]),
      .holds    (credit_holds[b])
    );

    spend_contract #(
      .DEPTH (BANK_QUEUE_DEPTH)
    ) u_write (
      .clk      (clk),
      .rst_n    (u_top.bank_rst_n),
      .spent    (u_top.bank_wr_valid[b]),
      .returned (u_top.bank_wr_credit[b]),
      .holds    (write_holds[b])
    );
  end

  always_comb begin
    assume (reset_holds);
    assume (lookup_holds);
    assume (link_holds);
    assume (&credit_holds);
    assert (&write_holds);
  end

endmodule
