// Configuration crossing from the ring clock to the core clock. The ring side holds a copy of
// the value and raises a request, which stays high until the core acknowledges. The core copies
// the held value on the synchronized request. A new request follows whenever the ring value
// differs from the last one sent, and once after every ring reset.
module sbm_ring_to_core #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] ring_value,

  input  logic             clk,
  input  logic             core_ring_rst_n,
  output logic [WIDTH-1:0] core_value
);

  logic             request;
  logic             resend;
  logic [WIDTH-1:0] held;
  logic             acknowledge;
  logic             acknowledge_ring;
  logic             request_core;

  // Ring side
  sbm_sync2 u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      resend <= 1'b1;
      held <= RESET_VALUE;
    end else if (request) begin
      if (acknowledge_ring) begin
        request <= 1'b0;
      end
    end else if (!acknowledge_ring && (resend || ring_value != held)) begin
      request <= 1'b1;
      resend <= 1'b0;
      held <= ring_value;
    end
  end

  // Core side
  sbm_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (core_ring_rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk) begin
    if (!core_ring_rst_n) begin
      acknowledge <= 1'b0;
      core_value <= RESET_VALUE;
    end else if (request_core && !acknowledge) begin
      acknowledge <= 1'b1;
      core_value <= held;
    end else if (!request_core && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
