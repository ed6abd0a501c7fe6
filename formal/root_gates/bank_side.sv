// Read credits and pops at each bank's ports, and the banks' returns at the egress ports. The
// egress ports keep the first against the returns, and the returns depend on the pops, so both
// egress ports, the spine and the four banks are proved together, with the ports' invariants and
// the count of each port's reads in each bank. The ingress, the control unit and the ring nodes
// are cut.
module root_gate_bank_side
  import sbm_pkg::*;
(
  input  logic clk
);

  logic                         reset_holds;
  logic [1:0]                   lookup_holds;
  logic [1:0]                   link_holds;
  logic [1:0]                   returns_holds;
  logic [1:0]                   egress_holds;
  logic [1:0][BANKS-1:0]        read_holds;
  logic [1:0][BANKS-1:0]        pop_holds;
  logic [1:0][BANKS-1:0]        held_holds;
  logic [1:0][BANKS-1:0][7:0]   held;
  logic [1:0][BANKS-1:0]        in_order;
  logic                         banks_running;
  logic [2:0]                   core_low = '0;
  logic                         quiet;
  logic [1:0]                   port_quiet;
  logic [1:0][BANKS-1:0]        spent_quiet;
  logic                         reset_holds_inside;

  sbm_top u_top (
    .clk (clk)
  );

  reset_contract u_reset (
    .clk   (clk),
    .rst_n (u_top.rst_n),
    .holds (reset_holds)
  );

  // Both banks' resets follow the core's by two edges
  assign banks_running = u_top.core_rst_n && u_top.bank_rst_n && u_top.u_bank0.bank_rst_n;

  // A core reset empties the banks, the spine's read registers and every count within three
  // cycles, and the core's reset lasts longer than that, so the banks are empty when it ends
  always_ff @(posedge clk) begin
    if (u_top.core_rst_n) begin
      core_low <= '0;
    end else if (core_low != 3'd7) begin
      core_low <= core_low + 3'd1;
    end
  end

  always_comb begin
    quiet = u_top.bank_rd_valid == '0 && held == '0 && &port_quiet && &spent_quiet;
    reset_holds_inside = &in_order && (u_top.core_rst_n || core_low < 3'd3 || quiet)
                         && (!u_top.core_rst_n || banks_running || quiet)
                         && (u_top.core_rst_n || core_low >= 3'd3
                             || !u_top.u_clock_reset.u_core_reset.stage1);
  end

  // Reads held in each bank, by port
  bank_reads_held u_held_0_0 (
    .port_valid      (u_top.u_bank0.port_rd0_valid),
    .queued          (u_top.u_bank0.u_read0_queue.entry_valid),
    .staged          (u_top.u_bank0.u_return0.stage_valid),
    .returned        (u_top.u_bank0.u_return0.entry_valid),
    .count           (held[0][0]),
    .filled_in_order (in_order[0][0])
  );

  bank_reads_held u_held_1_0 (
    .port_valid      (u_top.u_bank0.port_rd1_valid),
    .queued          (u_top.u_bank0.u_read1_queue.entry_valid),
    .staged          (u_top.u_bank0.u_return1.stage_valid),
    .returned        (u_top.u_bank0.u_return1.entry_valid),
    .count           (held[1][0]),
    .filled_in_order (in_order[1][0])
  );

  bank_reads_held u_held_0_1 (
    .port_valid      (u_top.u_bank1.port_rd0_valid),
    .queued          (u_top.u_bank1.u_read0_queue.entry_valid),
    .staged          (u_top.u_bank1.u_return0.stage_valid),
    .returned        (u_top.u_bank1.u_return0.entry_valid),
    .count           (held[0][1]),
    .filled_in_order (in_order[0][1])
  );

  bank_reads_held u_held_1_1 (
    .port_valid      (u_top.u_bank1.port_rd1_valid),
    .queued          (u_top.u_bank1.u_read1_queue.entry_valid),
    .staged          (u_top.u_bank1.u_return1.stage_valid),
    .returned        (u_top.u_bank1.u_return1.entry_valid),
    .count           (held[1][1]),
    .filled_in_order (in_order[1][1])
  );

  bank_reads_held u_held_0_2 (
    .port_valid      (u_top.u_bank2.port_rd0_valid),
    .queued          (u_top.u_bank2.u_read0_queue.entry_valid),
    .staged          (u_top.u_bank2.u_return0.stage_valid),
    .returned        (u_top.u_bank2.u_return0.entry_valid),
    .count           (held[0][2]),
    .filled_in_order (in_order[0][2])
  );

  bank_reads_held u_held_1_2 (
    .port_valid      (u_top.u_bank2.port_rd1_valid),
    .queued          (u_top.u_bank2.u_read1_queue.entry_valid),
    .staged          (u_top.u_bank2.u_return1.stage_valid),
    .returned        (u_top.u_bank2.u_return1.entry_valid),
    .count           (held[1][2]),
    .filled_in_order (in_order[1][2])
  );

  bank_reads_held u_held_0_3 (
    .port_valid      (u_top.u_bank3.port_rd0_valid),
    .queued          (u_top.u_bank3.u_read0_queue.entry_valid),
    .staged          (u_top.u_bank3.u_return0.stage_valid),
    .returned        (u_top.u_bank3.u_return0.entry_valid),
    .count           (held[0][3]),
    .filled_in_order (in_order[0][3])
  );

  bank_reads_held u_held_1_3 (
    .port_valid      (u_top.u_bank3.port_rd1_valid),
    .queued          (u_top.u_bank3.u_read1_queue.entry_valid),
    .staged          (u_top.u_bank3.u_return1.stage_valid),
    .returned        (u_top.u_bank3.u_return1.entry_valid),
    .count           (held[1][3]),
    .filled_in_order (in_order[1][3])
  );

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [BANKS-1:0][3:0] spent;

    answer_contract u_lookup (
      .clk   (clk),
      .rst_n (u_top.core_rst_n),
      .valid (u_top.lookup_valid[1 + p]),
      .grant (u_top.lookup_grant[1 + p]),
      .done  (u_top.lookup_done[1 + p]),
      .holds (lookup_holds[p])
    );

    answer_contract u_link (
      .clk   (clk),
      .rst_n (u_top.core_rst_n),
      .valid (u_top.link_valid[1 + p]),
      .grant (u_top.link_grant[1 + p]),
      .done  (u_top.link_done[1 + p]),
      .holds (link_holds[p])
    );

    return_contract u_returns (
      .clk   (clk),
      .rst_n (u_top.core_rst_n),
      .read  ({4{u_top.read_valid[p]}} & (4'd1 << u_top.read_bank[p])),
      .pop   (u_top.pop[p]),
      .valid (u_top.return_valid[p]),
      .holds (returns_holds[p])
    );

    assign port_quiet[p] = u_returns.out == '0 && u_returns.popped == '0
                           && u_top.g_egress[p].u_egress.issue_index == '0;

    egress_invariants u_invariants (
      .rst_n          (u_top.core_rst_n),
      .busy           (u_top.g_egress[p].u_egress.busy),
      .streaming      (u_top.g_egress[p].u_egress.streaming),
      .start_pending  (u_top.g_egress[p].u_egress.start_pending),
      .lookup_wait    (u_top.g_egress[p].u_egress.lookup_wait),
      .out_valid      (u_top.g_egress[p].u_egress.out_valid_reg),
      .out_error      (u_top.g_egress[p].u_egress.out_error),
      .out_last       (u_top.g_egress[p].u_egress.out_last),
      .hold_end       (u_top.g_egress[p].u_egress.hold_end),
      .link_request   (u_top.g_egress[p].u_egress.link_request),
      .next_valid     (u_top.g_egress[p].u_egress.next_valid),
      .seen           (u_top.g_egress[p].u_egress.seen),
      .arrival        (u_top.g_egress[p].u_egress.arrival),
      .arrival_odd    (u_top.g_egress[p].u_egress.arrival_odd),
      .skid_count     (u_top.g_egress[p].u_egress.skid_count),
      .pop            (u_top.g_egress[p].u_egress.pop),
      .issue_index    (u_top.g_egress[p].u_egress.issue_index),
      .pop_index      (u_top.g_egress[p].u_egress.pop_index),
      .load_index     (u_top.g_egress[p].u_egress.load_index),
      .credit         (u_top.g_egress[p].u_egress.credit),
      .lookup_granted (u_lookup.granted),
      .link_granted   (u_link.granted),
      .reads_out      (u_returns.out),
      .popped         (u_returns.popped),
      .holds          (egress_holds[p])
    );

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      spend_contract #(
        .DEPTH (BANK_QUEUE_DEPTH)
      ) u_read (
        .clk      (clk),
        .rst_n    (u_top.bank_rst_n),
        .spent    (u_top.bank_rd_valid[p][b]),
        .returned (u_top.bank_ret_pop[p][b]),
        .holds    (read_holds[p][b])
      );

      pop_contract u_pop (
        .clk   (clk),
        .valid (u_top.bank_ret_valid[p][b]),
        .pop   (u_top.bank_ret_pop[p][b]),
        .holds (pop_holds[p][b])
      );

      // The return contract's count is every read that the bank holds, plus the read on its way
      // through the spine and a pop that the bank took but the count has not
      assign spent[b] = u_read.out;
      assign spent_quiet[p][b] = u_read.out == '0;
      assign held_holds[p][b] = !banks_running || (
        8'(u_returns.out[b]) == 8'(u_top.bank_rd_valid[p][b]) + held[p][b]
                                + 8'(u_returns.popped[1][b])
        && 8'(spent[b]) + 8'(u_top.bank_rd_valid[p][b]) + 8'(u_top.g_egress[p].u_egress.credit[b])
           == 8'(BANK_QUEUE_DEPTH));
    end
  end

  always_comb begin
    assume (reset_holds);
    assume (&lookup_holds);
    assume (&link_holds);
    assert (&returns_holds);
    assert (&egress_holds);
    assert (&read_holds);
    assert (&pop_holds);
    assert (&held_holds);
    assert (reset_holds_inside);
  end

endmodule
