// One sub-bank: two 256x128 SRAMs for beat bits 127:0 and 255:128, at the row of the slot
module sbm_bank_sub_bank
  import sbm_pkg::*;
(
  input  logic                 clk,

  input  logic                 access,
  input  logic                 write,

  // Row select: read 0, read 1, write-queue head, write-back
  input  logic [3:0]           row_select,
  input  logic [SLOT_BITS-1:0] read0_slot,
  input  logic [SLOT_BITS-1:0] read1_slot,
  input  logic [SLOT_BITS-1:0] queue_slot,
  input  logic [SLOT_BITS-1:0] writeback_slot,
  input  logic [BEAT_BITS-1:0] write_data,

  output logic [BEAT_BITS-1:0] read_data
);

  logic [SLOT_BITS-1:0] row;

  assign row = ({SLOT_BITS{row_select[0]}} & read0_slot)
               | ({SLOT_BITS{row_select[1]}} & read1_slot)
               | ({SLOT_BITS{row_select[2]}} & queue_slot)
               | ({SLOT_BITS{row_select[3]}} & writeback_slot);

  sbm_sram_256x128 u_low (
    .clk        (clk),
    .enable     (access),
    .write      (write),
    .address    (row),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  sbm_sram_256x128 u_high (
    .clk        (clk),
    .enable     (access),
    .write      (write),
    .address    (row),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128])
  );

endmodule
