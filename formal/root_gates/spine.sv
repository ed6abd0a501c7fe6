// Spine behind g_gate[3] of the top's clock and reset unit. The top's other units are cut, so
// their outputs and the top's inputs are free.
module root_gate_spine
  import sbm_pkg::*;
#(
  parameter bit CHECK = 1'b0
) (
  input  logic                                  clk,
  output logic [BANKS-1:0]                      write_credit,
  output logic [1:0][BANKS-1:0]                 return_valid,
  output logic [1:0][BEAT_BITS-1:0]             return_even_data,
  output logic [1:0][BEAT_BITS-1:0]             return_odd_data,
  output logic [BANKS-1:0]                      bank_wake,
  output logic [BANKS-1:0]                      bank_wr_valid,
  output logic [BANKS-1:0]                      bank_wr_xor,
  output logic [BANKS-1:0][SLOT_BITS-1:0]       bank_wr_slot,
  output logic [BANKS-1:0][1:0]                 bank_wr_sub,
  output logic [BANKS-1:0][BEAT_BITS-1:0]       bank_wr_data,
  output logic [1:0][BANKS-1:0]                 bank_rd_valid,
  output logic [1:0][BANKS-1:0][SLOT_BITS-1:0]  bank_rd_slot,
  output logic [1:0][BANKS-1:0][1:0]            bank_rd_sub,
  output logic [1:0][BANKS-1:0]                 bank_rd_older,
  output logic [1:0][BANKS-1:0]                 bank_ret_pop
);

  logic                  reset_holds;
  logic                  write_wake_holds;
  logic [1:0]            read_wake_holds;
  logic [1:0]            pop_wake_holds;
  logic [1:0][BANKS-1:0] popped;
  logic [BANKS-1:0]      bank_wake_holds;

  sbm_top u_top (
    .clk (clk)
  );

  reset_contract u_reset (
    .clk   (clk),
    .rst_n (u_top.rst_n),
    .holds (reset_holds)
  );

  // Writes and reads come a cycle after their unit's wake, and pops two cycles after, so that
  // the pair selects load
  wake_contract u_write_wake (
    .clk            (clk),
    .sender_rst_n   (u_top.core_rst_n),
    .receiver_rst_n (1'b1),
    .wake           (u_top.ingress_wake),
    .request        (u_top.write_valid),
    .holds          (write_wake_holds)
  );

  for (genvar p = 0; p < 2; p++) begin : g_read_wake
    wake_contract u_read_wake (
      .clk            (clk),
      .sender_rst_n   (u_top.core_rst_n),
      .receiver_rst_n (1'b1),
      .wake           (u_top.egress_wake[p]),
      .request        (u_top.read_valid[p]),
      .holds          (read_wake_holds[p])
    );

    wake_contract #(
      .LEAD (2)
    ) u_pop_wake (
      .clk            (clk),
      .sender_rst_n   (u_top.core_rst_n),
      .receiver_rst_n (1'b1),
      .wake           (u_top.egress_wake[p]),
      .request        (|u_top.pop[p]),
      .holds          (pop_wake_holds[p])
    );
  end

  always_comb begin
    assume (reset_holds);
    assume (write_wake_holds);
    assume (&read_wake_holds);
    assume (&pop_wake_holds);
  end

  // Promised to each bank: wake a cycle ahead of every request and pop
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_wake
    wake_contract u_bank_wake (
      .clk            (clk),
      .sender_rst_n   (1'b1),
      .receiver_rst_n (u_top.bank_rst_n),
      .wake           (u_top.u_spine.bank_wake[b]),
      .request        (u_top.u_spine.bank_wr_valid[b] || u_top.u_spine.bank_rd_valid[0][b]
                       || u_top.u_spine.bank_rd_valid[1][b] || u_top.u_spine.bank_ret_pop[0][b]
                       || u_top.u_spine.bank_ret_pop[1][b]),
      .holds          (bank_wake_holds[b])
    );
  end

  always_comb begin
    if (CHECK) begin
      assert (&bank_wake_holds);
    end
  end

  // A pair register holds a beat in the cycle after the egress port pops it
  always_ff @(posedge clk) begin
    popped <= u_top.u_spine.pop;
  end

  // Compared outputs. Data is zero while its qualifier is low.
  always_comb begin
    write_credit = u_top.u_spine.write_credit;
    return_valid = u_top.u_spine.return_valid;
    bank_wake = u_top.u_spine.bank_wake;
    bank_wr_valid = u_top.u_spine.bank_wr_valid;
    bank_rd_valid = u_top.u_spine.bank_rd_valid;
    bank_ret_pop = u_top.u_spine.bank_ret_pop;
    for (int p = 0; p < 2; p++) begin
      return_even_data[p] = (popped[p][0] || popped[p][2]) ? u_top.u_spine.return_even_data[p] : '0;
      return_odd_data[p] = (popped[p][1] || popped[p][3]) ? u_top.u_spine.return_odd_data[p] : '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_xor[b] = bank_wr_valid[b] ? u_top.u_spine.bank_wr_xor[b] : '0;
      bank_wr_slot[b] = bank_wr_valid[b] ? u_top.u_spine.bank_wr_slot[b] : '0;
      bank_wr_sub[b] = bank_wr_valid[b] ? u_top.u_spine.bank_wr_sub[b] : '0;
      bank_wr_data[b] = bank_wr_valid[b] ? u_top.u_spine.bank_wr_data[b] : '0;
      for (int p = 0; p < 2; p++) begin
        bank_rd_slot[p][b] = bank_rd_valid[p][b] ? u_top.u_spine.bank_rd_slot[p][b] : '0;
        bank_rd_sub[p][b] = bank_rd_valid[p][b] ? u_top.u_spine.bank_rd_sub[p][b] : '0;
        bank_rd_older[p][b] = bank_rd_valid[p][b] ? u_top.u_spine.bank_rd_older[p][b] : '0;
      end
    end
  end

endmodule
