// Status crossing from the core clock to the ring clock. The core side loads the value and
// raises a request whenever the previous handshake has finished, so the ring copy is refreshed
// continuously. The ring side copies the held value on the synchronized request and
// acknowledges it.
module sbm_core_to_ring #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] core_value,

  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_value
);

  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge;
  logic             acknowledge_core;
  logic             request_ring;
  logic             primed;

  // Core side
  // The handshake keeps running through a core reset, so the ring reads the reset values
  // during it. Its synchronizer therefore has no core reset, and the ring reset clears the
  // acknowledge at power-up.
  sbm_sync2 u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  always_ff @(posedge clk) begin
    request <= !acknowledge_core;
    if (!request && !acknowledge_core) begin
      held <= rst_n ? core_value : '0;
    end
  end

  // Ring side
  // The first request after a ring reset may carry a value loaded long before, so it is
  // acknowledged without being taken.
  sbm_sync2 u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      primed <= 1'b0;
      ring_value <= '0;
    end else if (request_ring && !acknowledge) begin
      acknowledge <= 1'b1;
      primed <= 1'b1;
      if (primed) begin
        ring_value <= held;
      end
    end else if (!request_ring && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
