`timescale 1ns/1ps

// Deepest occupancy of every bank queue over one testbench run, read from inside the design
module sbm_occupancy_tb;

  import sbm_pkg::*;

  localparam int QUEUES = 5;
  localparam string QUEUE_NAME [QUEUES] = '{"write", "read0", "read1", "return0", "return1"};

  sbm_tb bench ();

  // Stored entries per bank and queue. The request queues' port registers are not entries.
  logic [BANK_QUEUE_DEPTH-1:0] stored [BANKS][QUEUES];

  assign stored[0][0] = bench.dut.u_bank0.u_write_queue.u_fields.entry_valid;
  assign stored[0][1] = bench.dut.u_bank0.u_read0_queue.entry_valid;
  assign stored[0][2] = bench.dut.u_bank0.u_read1_queue.entry_valid;
  assign stored[0][3] = bench.dut.u_bank0.u_return0.entry_valid;
  assign stored[0][4] = bench.dut.u_bank0.u_return1.entry_valid;

  assign stored[1][0] = bench.dut.u_bank1.u_write_queue.u_fields.entry_valid;
  assign stored[1][1] = bench.dut.u_bank1.u_read0_queue.entry_valid;
  assign stored[1][2] = bench.dut.u_bank1.u_read1_queue.entry_valid;
  assign stored[1][3] = bench.dut.u_bank1.u_return0.entry_valid;
  assign stored[1][4] = bench.dut.u_bank1.u_return1.entry_valid;

  assign stored[2][0] = bench.dut.u_bank2.u_write_queue.u_fields.entry_valid;
  assign stored[2][1] = bench.dut.u_bank2.u_read0_queue.entry_valid;
  assign stored[2][2] = bench.dut.u_bank2.u_read1_queue.entry_valid;
  assign stored[2][3] = bench.dut.u_bank2.u_return0.entry_valid;
  assign stored[2][4] = bench.dut.u_bank2.u_return1.entry_valid;

  assign stored[3][0] = bench.dut.u_bank3.u_write_queue.u_fields.entry_valid;
  assign stored[3][1] = bench.dut.u_bank3.u_read0_queue.entry_valid;
  assign stored[3][2] = bench.dut.u_bank3.u_read1_queue.entry_valid;
  assign stored[3][3] = bench.dut.u_bank3.u_return0.entry_valid;
  assign stored[3][4] = bench.dut.u_bank3.u_return1.entry_valid;

  int deepest [BANKS][QUEUES];
  int samples = 0;
  bit reset_seen = 1'b0;

  initial begin
    foreach (deepest[b, q]) deepest[b][q] = 0;
  end

  // Sampled at the falling edge, between the edges of the core clock and its gated branches.
  // Nothing counts before the banks have been in reset once.
  always @(negedge bench.ports.clk) begin
    if (bench.dut.bank_rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      samples <= samples + 1;
      for (int b = 0; b < BANKS; b++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if ($countones(stored[b][q]) > deepest[b][q]) deepest[b][q] = $countones(stored[b][q]);
        end
      end
    end
  end

  final begin
    $display("OCCUPANCY samples %0d", samples);
    $display("OCCUPANCY %-8s %5s %5s %5s %5s", "queue", "bank0", "bank1", "bank2", "bank3");
    for (int q = 0; q < QUEUES; q++)
      $display("OCCUPANCY %-8s %5d %5d %5d %5d", QUEUE_NAME[q], deepest[0][q], deepest[1][q], deepest[2][q], deepest[3][q]);
  end

endmodule
