// Read credits and pops at each bank's ports. The egress ports keep them against the banks'
// returns, and the returns depend on the pops, so the ingress, both egress ports, the spine and
// the four banks are kept together. The control unit and the ring nodes are cut.
module root_gate_bank_side
  import sbm_pkg::*;
(
  input  logic clk
);

  logic             reset_holds;
  logic [2:0]       lookup_holds;
  logic [2:0]       link_holds;
  logic [BANKS-1:0] read0_holds;
  logic [BANKS-1:0] read1_holds;
  logic [BANKS-1:0] pop0_holds;
  logic [BANKS-1:0] pop1_holds;

  sbm_top u_top (
    .clk (clk)
  );

  reset_contract u_reset (
    .clk   (clk),
    .rst_n (u_top.rst_n),
    .holds (reset_holds)
  );

  for (genvar i = 0; i < 3; i++) begin : g_answer
    answer_contract u_lookup (
      .clk   (clk),
      .rst_n (u_top.core_rst_n),
      .valid (u_top.lookup_valid[i]),
      .grant (u_top.lookup_grant[i]),
      .done  (u_top.lookup_done[i]),
      .holds (lookup_holds[i])
    );

    answer_contract u_link (
      .clk   (clk),
      .rst_n (u_top.core_rst_n),
      .valid (u_top.link_valid[i]),
      .grant (u_top.link_grant[i]),
      .done  (u_top.link_done[i]),
      .holds (link_holds[i])
    );
  end

  always_comb begin
    assume (reset_holds);
    assume (&lookup_holds);
    assume (&link_holds);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    spend_contract #(
      .DEPTH (BANK_QUEUE_DEPTH)
    ) u_read0 (
      .clk      (clk),
      .rst_n    (u_top.bank_rst_n),
      .spent    (u_top.bank_rd_valid[0][b]),
      .returned (u_top.bank_ret_pop[0][b]),
      .holds    (read0_holds[b])
    );

    spend_contract #(
      .DEPTH (BANK_QUEUE_DEPTH)
    ) u_read1 (
      .clk      (clk),
      .rst_n    (u_top.bank_rst_n),
      .spent    (u_top.bank_rd_valid[1][b]),
      .returned (u_top.bank_ret_pop[1][b]),
      .holds    (read1_holds[b])
    );

    pop_contract u_pop0 (
      .clk   (clk),
      .valid (u_top.bank_ret_valid[0][b]),
      .pop   (u_top.bank_ret_pop[0][b]),
      .holds (pop0_holds[b])
    );

    pop_contract u_pop1 (
      .clk   (clk),
      .valid (u_top.bank_ret_valid[1][b]),
      .pop   (u_top.bank_ret_pop[1][b]),
      .holds (pop1_holds[b])
    );
  end

  always_comb begin
    assert (&read0_holds);
    assert (&read1_holds);
    assert (&pop0_holds);
    assert (&pop1_holds);
  end

endmodule
