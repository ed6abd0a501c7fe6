// Write credits of the four banks, as the ingress sees them through the spine. The top's other
// units and the banks' ring nodes are cut.
module root_gate_credits
  import sbm_pkg::*;
(
  input  logic clk
);

  logic             reset_holds;
  logic [BANKS-1:0] credit_holds;

  sbm_top u_top (
    .clk (clk)
  );

  reset_contract u_reset (
    .clk   (clk),
    .rst_n (u_top.rst_n),
    .holds (reset_holds)
  );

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
    assert (&credit_holds);
  end

endmodule
