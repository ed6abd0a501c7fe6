// Bank partition: four sub-banks of two 256x128 SRAMs each, fed by a write queue and two read
// queues, with XOR read-modify-write and a return FIFO per egress port. Port registers, the
// wake and reset flops and the ring crossings run on the free clock. Everything else is behind
// one root clock gate that is open while any request, read, write-back, return or credit is in
// flight.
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

  // Port registers, free-running
  logic                 port_wr_valid;
  logic                 port_wr_xor;
  logic [SLOT_BITS-1:0] port_wr_slot;
  logic [1:0]           port_wr_sub;
  logic [BEAT_BITS-1:0] port_wr_data;
  logic                 port_rd0_valid;
  logic [SLOT_BITS-1:0] port_rd0_slot;
  logic [1:0]           port_rd0_sub;
  logic                 port_rd0_older;
  logic                 port_rd1_valid;
  logic [SLOT_BITS-1:0] port_rd1_slot;
  logic [1:0]           port_rd1_sub;
  logic                 port_rd1_older;
  logic                 port_ret0_pop;
  logic                 port_ret1_pop;

  always_ff @(posedge clk) begin
    port_wr_valid <= wr_valid;
    port_wr_xor <= wr_xor;
    port_wr_slot <= wr_slot;
    port_wr_sub <= wr_sub;
    port_wr_data <= wr_data;
    port_rd0_valid <= rd0_valid;
    port_rd0_slot <= rd0_slot;
    port_rd0_sub <= rd0_sub;
    port_rd0_older <= rd0_older;
    port_rd1_valid <= rd1_valid;
    port_rd1_slot <= rd1_slot;
    port_rd1_sub <= rd1_sub;
    port_rd1_older <= rd1_older;
    port_ret0_pop <= ret0_pop;
    port_ret1_pop <= ret1_pop;
  end

  // Clock gate and reset
  logic                        bank_rst_n;
  logic                        gated_clk;
  logic                        keep_open;
  logic                        busy;
  logic                        write_queue_busy;
  logic [BANK_QUEUE_DEPTH-1:0] read0_stored;
  logic [BANK_QUEUE_DEPTH-1:0] read1_stored;
  logic                        xor_busy;
  logic                        return0_busy;
  logic                        return1_busy;

  assign busy = port_wr_valid || port_rd0_valid || port_rd1_valid
                || write_queue_busy || (|read0_stored) || (|read1_stored)
                || xor_busy || return0_busy || return1_busy;

  sbm_bank_clock u_clock (
    .clk        (clk),
    .rst_n      (rst_n),
    .wake       (wake),
    .scan_en    (scan_en),
    .keep_open  (keep_open),
    .busy       (busy),
    .bank_rst_n (bank_rst_n),
    .gated_clk  (gated_clk)
  );

  // Request queues
  logic [3:0]           port_wr_sub_select;
  logic [3:0]           port_rd0_sub_select;
  logic [3:0]           port_rd1_sub_select;
  logic                 queue_valid;
  logic                 queue_xor;
  logic [SLOT_BITS-1:0] queue_slot;
  logic [3:0]           queue_sub;
  logic [BEAT_BITS-1:0] queue_data;
  logic                 queue_grant;
  logic                 read0_valid;
  logic [SLOT_BITS-1:0] read0_slot;
  logic [3:0]           read0_sub;
  logic                 read0_older;
  logic                 read0_grant;
  logic                 read0_behind;
  logic                 read1_valid;
  logic [SLOT_BITS-1:0] read1_slot;
  logic [3:0]           read1_sub;
  logic                 read1_older;
  logic                 read1_grant;
  logic                 read1_behind;

  always_comb begin
    for (int s = 0; s < SUB_BANKS; s++) begin
      port_wr_sub_select[s] = port_wr_sub == 2'(s);
      port_rd0_sub_select[s] = port_rd0_sub == 2'(s);
      port_rd1_sub_select[s] = port_rd1_sub == 2'(s);
    end
  end

  sbm_bank_write_queue u_write_queue (
    .clk          (gated_clk),
    .rst_n        (bank_rst_n),
    .port_valid   (port_wr_valid),
    .port_xor     (port_wr_xor),
    .port_slot    (port_wr_slot),
    .port_sub     (port_wr_sub_select),
    .port_data    (port_wr_data),
    .head_valid   (queue_valid),
    .head_xor     (queue_xor),
    .head_slot    (queue_slot),
    .head_sub     (queue_sub),
    .head_data    (queue_data),
    .grant        (queue_grant),
    .credit       (wr_credit),
    .busy         (write_queue_busy),
    .read0_valid  (read0_valid),
    .read0_slot   (read0_slot),
    .read0_sub    (read0_sub),
    .read0_grant  (read0_grant),
    .read1_valid  (read1_valid),
    .read1_slot   (read1_slot),
    .read1_sub    (read1_sub),
    .read1_grant  (read1_grant),
    .read0_behind (read0_behind),
    .read1_behind (read1_behind)
  );

  sbm_bank_request_queue #(
    .WIDTH (SLOT_BITS + 4 + 1)
  ) u_read0_queue (
    .clk            (gated_clk),
    .rst_n          (bank_rst_n),
    .port_valid     (port_rd0_valid),
    .port_request   ({port_rd0_slot, port_rd0_sub_select, port_rd0_older}),
    .head_valid     (read0_valid),
    .head_request   ({read0_slot, read0_sub, read0_older}),
    .grant          (read0_grant),
    .stored         (read0_stored),
    .stored_request ()
  );

  sbm_bank_request_queue #(
    .WIDTH (SLOT_BITS + 4 + 1)
  ) u_read1_queue (
    .clk            (gated_clk),
    .rst_n          (bank_rst_n),
    .port_valid     (port_rd1_valid),
    .port_request   ({port_rd1_slot, port_rd1_sub_select, port_rd1_older}),
    .head_valid     (read1_valid),
    .head_request   ({read1_slot, read1_sub, read1_older}),
    .grant          (read1_grant),
    .stored         (read1_stored),
    .stored_request ()
  );

  // Sub-bank arbiter. A read that waits for a stored write of its beat does not ask for its
  // sub-bank, so the write can take it.
  logic                 write_grant;
  logic                 xor_grant;
  logic                 writeback_grant;
  logic                 same_beat;
  logic [3:0]           access;
  logic [3:0]           write;
  logic [3:0][3:0]      row_select;
  logic                 conflict;
  logic                 xor_reading;
  logic [SLOT_BITS-1:0] xor_slot;
  logic [3:0]           xor_sub;
  logic                 writeback_valid;
  logic [SLOT_BITS-1:0] writeback_slot;
  logic [3:0]           writeback_sub;
  logic [BEAT_BITS-1:0] writeback_data;

  sbm_bank_arbiter u_arbiter (
    .read0_valid     (read0_valid && !read0_behind),
    .read0_sub       (read0_sub),
    .read0_older     (read0_older),
    .read1_valid     (read1_valid && !read1_behind),
    .read1_sub       (read1_sub),
    .read1_older     (read1_older),
    .queue_valid     (queue_valid),
    .queue_xor       (queue_xor),
    .queue_slot      (queue_slot),
    .queue_sub       (queue_sub),
    .xor_reading     (xor_reading),
    .writeback_valid (writeback_valid),
    .writeback_slot  (writeback_slot),
    .writeback_sub   (writeback_sub),
    .read0_grant     (read0_grant),
    .read1_grant     (read1_grant),
    .queue_grant     (queue_grant),
    .write_grant     (write_grant),
    .xor_grant       (xor_grant),
    .writeback_grant (writeback_grant),
    .same_beat       (same_beat),
    .access          (access),
    .write           (write),
    .row_select      (row_select),
    .conflict        (conflict)
  );

  // Sub-banks
  // Plain writes never go while a write-back is pending, so one write bus serves all four.
  logic [BEAT_BITS-1:0]      write_data;
  logic [3:0][BEAT_BITS-1:0] sram_data;

  assign write_data = writeback_valid ? writeback_data : queue_data;

  for (genvar s = 0; s < SUB_BANKS; s++) begin : g_sub_bank
    sbm_bank_sub_bank u_sub_bank (
      .clk            (gated_clk),
      .access         (access[s]),
      .write          (write[s]),
      .row_select     (row_select[s]),
      .read0_slot     (read0_slot),
      .read1_slot     (read1_slot),
      .queue_slot     (queue_slot),
      .writeback_slot (writeback_slot),
      .write_data     (write_data),
      .read_data      (sram_data[s])
    );
  end

  // XOR read-modify-write
  sbm_bank_xor u_xor (
    .clk             (gated_clk),
    .rst_n           (bank_rst_n),
    .grant           (xor_grant),
    .same_beat       (same_beat),
    .queue_slot      (queue_slot),
    .queue_sub       (queue_sub),
    .queue_data      (queue_data),
    .sram_data       (sram_data),
    .read_valid      (xor_reading),
    .read_slot       (xor_slot),
    .read_sub        (xor_sub),
    .writeback_grant (writeback_grant),
    .writeback_valid (writeback_valid),
    .writeback_slot  (writeback_slot),
    .writeback_sub   (writeback_sub),
    .writeback_data  (writeback_data),
    .busy            (xor_busy)
  );

  // Return staging
  sbm_bank_return u_return0 (
    .clk             (gated_clk),
    .rst_n           (bank_rst_n),
    .grant           (read0_grant),
    .read_slot       (read0_slot),
    .read_sub        (read0_sub),
    .xor_valid       (xor_reading),
    .xor_slot        (xor_slot),
    .xor_sub         (xor_sub),
    .writeback_valid (writeback_valid),
    .writeback_slot  (writeback_slot),
    .writeback_sub   (writeback_sub),
    .writeback_data  (writeback_data),
    .sram_data       (sram_data),
    .pop             (port_ret0_pop),
    .ret_valid       (ret0_valid),
    .ret_data        (ret0_data),
    .busy            (return0_busy)
  );

  sbm_bank_return u_return1 (
    .clk             (gated_clk),
    .rst_n           (bank_rst_n),
    .grant           (read1_grant),
    .read_slot       (read1_slot),
    .read_sub        (read1_sub),
    .xor_valid       (xor_reading),
    .xor_slot        (xor_slot),
    .xor_sub         (xor_sub),
    .writeback_valid (writeback_valid),
    .writeback_slot  (writeback_slot),
    .writeback_sub   (writeback_sub),
    .writeback_data  (writeback_data),
    .sram_data       (sram_data),
    .pop             (port_ret1_pop),
    .ret_valid       (ret1_valid),
    .ret_data        (ret1_data),
    .busy            (return1_busy)
  );

  // Ring node and counters
  sbm_bank_registers u_registers (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (bank_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .read_events    ({read0_grant && read1_grant, read0_grant != read1_grant}),
    .write_event    (write_grant),
    .xor_event      (xor_grant),
    .conflict_event (conflict),
    .keep_open      (keep_open)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;
  assign ring_scan_out = 1'b0;

endmodule
