// Spine between the top's units and the four banks. Requests cross it into registers between the
// two banks of the west pair (banks 0 and 2) and of the east pair (banks 1 and 3), which face each
// other across the spine. The valid bits are per bank and the rest is shared by the pair, since a
// bank takes the rest only with its valid. Each egress port's return is selected and registered
// next to each pair, so one 256-bit bus per port crosses the middle of the die, register to
// register.
module sbm_spine
  import sbm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    gated_clk,
  input  logic                                    rst_n,

  // Wake and stream order
  input  logic                                    ingress_wake,
  input  logic [1:0]                              egress_wake,
  input  logic [1:0]                              egress_accepted,
  input  logic [1:0]                              egress_busy,

  // Ingress writes
  input  logic                                    write_valid,
  input  logic [1:0]                              write_bank,
  input  logic                                    write_xor,
  input  logic [SLOT_BITS-1:0]                    write_slot,
  input  logic [1:0]                              write_sub,
  input  logic [BEAT_BITS-1:0]                    write_data,
  output logic [BANKS-1:0]                        write_credit,

  // Egress reads and returns
  input  logic [1:0]                              read_valid,
  input  logic [1:0][1:0]                         read_bank,
  input  logic [1:0][SLOT_BITS-1:0]               read_slot,
  input  logic [1:0][1:0]                         read_sub,
  input  logic [1:0][BANKS-1:0]                   pop,
  input  logic [1:0]                              pop_select,
  output logic [1:0][BANKS-1:0]                   return_valid,
  output logic [1:0][BEAT_BITS-1:0]               return_even_data,
  output logic [1:0][BEAT_BITS-1:0]               return_odd_data,

  // Bank side
  output logic [BANKS-1:0]                        bank_wake,
  output logic [BANKS-1:0]                        bank_wr_valid,
  output logic [BANKS-1:0]                        bank_wr_xor,
  output logic [BANKS-1:0][SLOT_BITS-1:0]         bank_wr_slot,
  output logic [BANKS-1:0][1:0]                   bank_wr_sub,
  output logic [BANKS-1:0][BEAT_BITS-1:0]         bank_wr_data,
  input  logic [BANKS-1:0]                        bank_wr_credit,
  output logic [1:0][BANKS-1:0]                   bank_rd_valid,
  output logic [1:0][BANKS-1:0][SLOT_BITS-1:0]    bank_rd_slot,
  output logic [1:0][BANKS-1:0][1:0]              bank_rd_sub,
  output logic [1:0][BANKS-1:0]                   bank_rd_older,
  input  logic [1:0][BANKS-1:0]                   bank_ret_valid,
  input  logic [1:0][BANKS-1:0][BEAT_BITS-1:0]    bank_ret_data,
  output logic [1:0][BANKS-1:0]                   bank_ret_pop,

  output logic                                    clock_enable
);

  logic                              egress1_older;
  logic [1:0]                        select_west;
  logic [1:0]                        select_east;

  // Shared requests of each pair, index 0 west and 1 east
  logic [1:0]                        pair_wr_xor;
  logic [1:0][SLOT_BITS-1:0]         pair_wr_slot;
  logic [1:0][1:0]                   pair_wr_sub;
  logic [1:0][BEAT_BITS-1:0]         pair_wr_data;
  logic [1:0][1:0][SLOT_BITS-1:0]    pair_rd_slot;
  logic [1:0][1:0][1:0]              pair_rd_sub;
  logic [1:0][1:0]                   pair_rd_older;

  // Wake, one register next to each bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        bank_wake[b] <= 1'b0;
      end else begin
        bank_wake[b] <= ingress_wake || egress_wake[0] || egress_wake[1];
      end
    end
  end

  // Stream order. Egress 0 is older when both requests were accepted in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress1_older <= 1'b0;
    end else if (egress_accepted[0]) begin
      egress1_older <= egress_busy[1] && !egress_accepted[1];
    end else if (egress_accepted[1]) begin
      egress1_older <= !egress_busy[0];
    end
  end

  // Write requests
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        bank_wr_valid[b] <= 1'b0;
      end else begin
        bank_wr_valid[b] <= write_valid && write_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int q = 0; q < 2; q++) begin
      if (write_valid && write_bank[0] == q[0]) begin
        pair_wr_xor[q] <= write_xor;
        pair_wr_slot[q] <= write_slot;
        pair_wr_sub[q] <= write_sub;
        pair_wr_data[q] <= write_data;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_xor[b] = pair_wr_xor[b % 2];
      bank_wr_slot[b] = pair_wr_slot[b % 2];
      bank_wr_sub[b] = pair_wr_sub[b % 2];
      bank_wr_data[b] = pair_wr_data[b % 2];
    end
  end

  assign write_credit = bank_wr_credit;

  // Read requests
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (!rst_n) begin
          bank_rd_valid[p][b] <= 1'b0;
        end else begin
          bank_rd_valid[p][b] <= read_valid[p] && read_bank[p] == 2'(b);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        if (read_valid[p] && read_bank[p][0] == q[0]) begin
          pair_rd_slot[p][q] <= read_slot[p];
          pair_rd_sub[p][q] <= read_sub[p];
          pair_rd_older[p][q] <= (p == 1) ? egress1_older : !egress1_older;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_rd_slot[p][b] = pair_rd_slot[p][b % 2];
        bank_rd_sub[p][b] = pair_rd_sub[p][b % 2];
        bank_rd_older[p][b] = pair_rd_older[p][b % 2];
      end
    end
  end

  // Returns. The pair selects take bank bit 1 of the next pop at the pop's edge, and the pair
  // registers take the selected head one edge later, while the bank still holds it.
  always_ff @(posedge gated_clk) begin
    select_west <= pop_select;
    select_east <= pop_select;
  end

  // The pair registers load every cycle, because an enable would have to come back from the egress
  // unit across the spine. The egress unit knows from its own pops which loads carry a beat.
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      return_even_data[p] <= select_west[p] ? bank_ret_data[p][2] : bank_ret_data[p][0];
      return_odd_data[p] <= select_east[p] ? bank_ret_data[p][3] : bank_ret_data[p][1];
    end
  end

  assign return_valid = bank_ret_valid;
  assign bank_ret_pop = pop;

  // Clock gating
  assign clock_enable = |bank_wake || |bank_wr_valid || |bank_rd_valid || |pop;

endmodule
