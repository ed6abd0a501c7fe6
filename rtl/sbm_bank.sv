module sbm_bank
  import sbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic                  wake,
  input  logic [1:0]            bank_id,

  // Writes
  input  logic                  wr_valid,
  input  logic                  wr_xor,
  input  logic [SLOT_BITS-1:0]  wr_slot,
  input  logic [1:0]            wr_sub,
  input  logic [BEAT_BITS-1:0]  wr_data,
  output logic                  wr_credit,

  // Reads
  input  logic                  rd0_valid,
  input  logic [SLOT_BITS-1:0]  rd0_slot,
  input  logic [1:0]            rd0_sub,
  input  logic                  rd0_older,
  input  logic                  rd1_valid,
  input  logic [SLOT_BITS-1:0]  rd1_slot,
  input  logic [1:0]            rd1_sub,
  input  logic                  rd1_older,

  // Returns
  output logic                  ret0_valid,
  output logic [BEAT_BITS-1:0]  ret0_data,
  input  logic                  ret0_pop,
  output logic                  ret1_valid,
  output logic [BEAT_BITS-1:0]  ret1_data,
  input  logic                  ret1_pop,

  // Register ring
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  // Scan
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic                  ring_scan_in,
  output logic                  ring_scan_out
);
