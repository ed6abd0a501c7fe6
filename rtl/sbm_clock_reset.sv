// Reset synchronizers, the registered resets of the banks and the top's root clock gates
module sbm_clock_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic       keep_open,

  // Ingress, egress 0, egress 1, spine
  input  logic [3:0] unit_enable,
  output logic [3:0] unit_clk,

  output logic       core_rst_n,
  output logic [2:0] port_rst_n,
  output logic       core_ring_rst_n,
  output logic       ring_sync_rst_n,
  output logic       bank_rst_n,
  output logic       bank_ring_rst_n
);

  logic reset_open;

  // Synchronizers
  sbm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // The port handshakes of the west, east and north edges each fall with a synchronizer of their
  // own, apart from the wide fanout of the logic's reset. The copies release in any order, which is
  // harmless because every ready and valid behind them is low until the sweep after reset is done.
  for (genvar i = 0; i < 3; i++) begin : g_port_reset
    sbm_reset_sync u_port_reset (
      .clk       (clk),
      .rst_in_n  (rst_n),
      .rst_out_n (port_rst_n[i])
    );
  end

  sbm_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_rst_n)
  );

  sbm_reset_sync u_ring_reset_core (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (core_ring_rst_n)
  );

  // Registered copies for the banks
  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    bank_ring_rst_n <= ring_sync_rst_n;
  end

  // The registered copy releases one edge after the synchronizer, which keeps every gate open
  // for the first edge out of reset.
  assign reset_open = !core_rst_n || !bank_rst_n;

  // Root clock gates
  for (genvar i = 0; i < 4; i++) begin : g_gate
    sbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (unit_enable[i] || reset_open || keep_open),
      .test_enable (scan_en),
      .gated_clk   (unit_clk[i])
    );
  end

endmodule
