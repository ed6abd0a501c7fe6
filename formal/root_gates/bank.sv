// Bank partition behind its root gate in sbm_bank_clock. The ring node is cut, so the gate's
// keep-open bit is free. The grants and conflicts that its counters count are compared.
module root_gate_bank
  import sbm_pkg::*;
(
  input  logic                  clk,
  output logic                  wr_credit,
  output logic                  ret0_valid,
  output logic [BEAT_BITS-1:0]  ret0_data,
  output logic                  ret1_valid,
  output logic [BEAT_BITS-1:0]  ret1_data,
  output logic                  read0_grant,
  output logic                  read1_grant,
  output logic                  write_grant,
  output logic                  xor_grant,
  output logic                  conflict
);

  logic       reset_holds;
  logic       wake_holds;
  logic       write_holds;
  logic [1:0] read_holds;
  logic [1:0] pop_holds;

  sbm_bank u_bank (
    .clk (clk)
  );

  reset_contract u_reset (
    .clk   (clk),
    .rst_n (u_bank.rst_n),
    .holds (reset_holds)
  );

  // The top's side of the bank interface: wake a cycle ahead of every request and pop, credits
  // for writes and for each port's reads, and pops of a valid head only
  wake_contract u_wake (
    .clk            (clk),
    .sender_rst_n   (1'b1),
    .receiver_rst_n (u_bank.rst_n),
    .wake           (u_bank.wake),
    .request        (u_bank.wr_valid || u_bank.rd0_valid || u_bank.rd1_valid || u_bank.ret0_pop
                     || u_bank.ret1_pop),
    .holds          (wake_holds)
  );

  spend_contract #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_write (
    .clk      (clk),
    .rst_n    (u_bank.rst_n),
    .spent    (u_bank.wr_valid),
    .returned (u_bank.wr_credit),
    .holds    (write_holds)
  );

  spend_contract #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_read0 (
    .clk      (clk),
    .rst_n    (u_bank.rst_n),
    .spent    (u_bank.rd0_valid),
    .returned (u_bank.ret0_pop),
    .holds    (read_holds[0])
  );

  spend_contract #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_read1 (
    .clk      (clk),
    .rst_n    (u_bank.rst_n),
    .spent    (u_bank.rd1_valid),
    .returned (u_bank.ret1_pop),
    .holds    (read_holds[1])
  );

  pop_contract u_pop0 (
    .clk   (clk),
    .valid (u_bank.ret0_valid),
    .pop   (u_bank.ret0_pop),
    .holds (pop_holds[0])
  );

  pop_contract u_pop1 (
    .clk   (clk),
    .valid (u_bank.ret1_valid),
    .pop   (u_bank.ret1_pop),
    .holds (pop_holds[1])
  );

  always_comb begin
    assume (reset_holds);
    assume (wake_holds);
    assume (write_holds);
    assume (&read_holds);
    assume (&pop_holds);
  end

  // Compared outputs. Data is zero while its qualifier is low.
  always_comb begin
    wr_credit = u_bank.wr_credit;
    ret0_valid = u_bank.ret0_valid;
    ret0_data = ret0_valid ? u_bank.ret0_data : '0;
    ret1_valid = u_bank.ret1_valid;
    ret1_data = ret1_valid ? u_bank.ret1_data : '0;
    read0_grant = u_bank.read0_grant;
    read1_grant = u_bank.read1_grant;
    write_grant = u_bank.write_grant;
    xor_grant = u_bank.xor_grant;
    conflict = u_bank.conflict;
  end

endmodule
