module sbm_top
  import sbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // Ingress
  input  logic                  ig_valid,
  output logic                  ig_ready,
  input  logic [CTX_BITS-1:0]   ig_ctx,
  input  logic [1:0]            ig_plane,
  input  logic [7:0]            ig_beat,
  input  logic                  ig_xor,
  input  logic [BEAT_BITS-1:0]  ig_data,

  // Egress 0
  input  logic                  eg0_req_valid,
  output logic                  eg0_req_ready,
  input  logic [CTX_BITS-1:0]   eg0_req_ctx,
  input  logic [1:0]            eg0_req_plane,
  output logic                  eg0_valid,
  input  logic                  eg0_ready,
  output logic [BEAT_BITS-1:0]  eg0_data,
  output logic [7:0]            eg0_beat,
  output logic                  eg0_last,
  output logic                  eg0_error,

  // Egress 1
  input  logic                  eg1_req_valid,
  output logic                  eg1_req_ready,
  input  logic [CTX_BITS-1:0]   eg1_req_ctx,
  input  logic [1:0]            eg1_req_plane,
  output logic                  eg1_valid,
  input  logic                  eg1_ready,
  output logic [BEAT_BITS-1:0]  eg1_data,
  output logic [7:0]            eg1_beat,
  output logic                  eg1_last,
  output logic                  eg1_error,

  // Commands
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,
  output logic                  cmd_rsp_valid,
  input  logic                  cmd_rsp_ready,
  output logic [15:0]           cmd_rsp_data,

  // Register ring
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  // Scan
  input  logic                  scan_en,
  input  logic [19:0]           scan_in,
  output logic [19:0]           scan_out,
  input  logic [4:0]            ring_scan_in,
  output logic [4:0]            ring_scan_out
);
