module sbm_control
  import sbm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Command port, registered in here
  input  logic                               cmd_valid,
  output logic                               cmd_ready,
  input  logic [63:0]                        cmd_data,
  output logic                               cmd_rsp_valid,
  input  logic                               cmd_rsp_ready,
  output logic [15:0]                        cmd_rsp_data,

  // Configuration and status, core side of the ring crossing
  input  logic [7:0]                         reserve1,
  input  logic [7:0]                         reserve2,
  input  logic [7:0]                         reserve3,
  output logic [8:0]                         free_count,
  output logic                               core_ready,

  // Context lookups: 0 ingress, 1 egress 0, 2 egress 1
  input  logic [2:0]                         lookup_valid,
  input  logic [2:0][CTX_BITS-1:0]           lookup_ctx,
  input  logic [2:0][PLANE_BITS-1:0]         lookup_plane,
  input  logic                               lookup_ingress_xor,
  output logic [2:0]                         lookup_grant,
  output logic [2:0]                         lookup_done,
  output logic [2:0]                         lookup_open,
  output logic [2:0]                         lookup_allocated,
  output logic [2:0]                         lookup_complete,
  output logic [2:0]                         lookup_hold,
  output logic [2:0][SLOT_BITS-1:0]          lookup_head,

  // Flag check for ingress beats other than beat 0
  input  logic [CTX_BITS-1:0]                flags_ctx,
  input  logic [PLANE_BITS-1:0]              flags_plane,
  output logic                               flags_open,
  output logic                               flags_allocated,
  output logic                               flags_complete,

  // Chain link reads: 0 ingress, 1 egress 0, 2 egress 1
  input  logic [2:0]                         link_valid,
  input  logic [2:0][SLOT_BITS-1:0]          link_slot,
  output logic [2:0]                         link_grant,
  output logic [2:0]                         link_done,
  output logic [2:0][SLOT_BITS-1:0]          link_next,

  // Ingress stored beat 143 of a write pass
  input  logic                               complete_valid,
  input  logic [CTX_BITS-1:0]                complete_ctx,
  input  logic [PLANE_BITS-1:0]              complete_plane,

  // Holds: a unit ends its hold; RELEASE ends the ingress hold
  input  logic [2:0]                         hold_end,
  output logic                               ingress_hold_cancel
);
