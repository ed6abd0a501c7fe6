// Lookup answers of the context table to the ingress and the egress ports. The control unit's
// other units are cut.
module root_gate_lookups (
  input  logic clk
);

  logic [2:0] lookup_holds;

  sbm_control u_control (
    .clk (clk)
  );

  for (genvar i = 0; i < 3; i++) begin : g_lookup
    answer_contract u_lookup (
      .clk   (clk),
      .rst_n (u_control.rst_n),
      .valid (u_control.lookup_valid[i]),
      .grant (u_control.lookup_grant[i]),
      .done  (u_control.lookup_done[i]),
      .holds (lookup_holds[i])
    );
  end

  always_comb begin
    assert (&lookup_holds);
  end

endmodule
