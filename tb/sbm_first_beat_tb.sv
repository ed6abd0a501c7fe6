`timescale 1ns/1ps

// First beat of every answer over many trials of seven kinds of random and backlog traffic
module sbm_first_beat_tb;

  import sbm_ref_model::*;
  import sbm_bench::*;

  localparam int KINDS = 7;

  sbm_tb top ();

  int seed = 21;
  int trials = 1500;
  int answers [KINDS];
  int longest [KINDS];
  int trials_run [KINDS];
  int pass_cycles [KINDS];

  function automatic string kind_name(int kind);
    case (kind)
      0: return "random";
      1: return "closed_runs";
      2: return "pass_behind";
      3: return "command_runs";
      4: return "xor_backlog";
      5: return "backlog_pairs";
      default: return "both_ports";
    endcase
  endfunction

  // Beat 0 of a closed context, or beat 1 where `second` is set
  task automatic closed_beat(bit second, int start_edge = 0);
    top.test_bench.push_beats(1, 0, 1'b0, -1, second, second, start_edge);
  endtask

  // One-beat pass over beat 0 of a plane of ctx 0, which every trial keeps complete, after 1 to 3
  // idle cycles where `idle` is set
  task automatic plane_beat(int plane, bit xor_pass, bit idle = 0, int start_edge = 0);
    top.test_bench.push_beats(0, plane, xor_pass, -1, 0, 0, start_edge, -1, idle ? 100 : 0);
  endtask

  // Egress 0 asks for a plane of ctx 0 at `at`. Egress 1 stays idle (mode 0), asks within 3 cycles
  // of egress 0 (1), streams from the start of the trial (2) or sends error requests back to back (3).
  task automatic requests_at(int at, int mode, int start);
    int near;
    top.test_bench.request(0, 0, $urandom_range(0, 3), at);
    case (mode)
      1: begin
        near = at + $urandom_range(0, 6) - 3;
        top.test_bench.request(1, 0, $urandom_range(0, 3), (near > start) ? near : start);
      end
      2: top.test_bench.request(1, 0, $urandom_range(0, 3), start);
      3: for (int i = 0; i < 3; i++) top.test_bench.request(1, 1, $urandom_range(0, 3), (i == 0) ? at : 0);
      default: ;
    endcase
  endtask

  // Random one-beat passes over beat 0 of three planes, writes and XORs, with beats of a closed
  // context among them
  task automatic trial_random(int start, int mode);
    int passes;
    passes = $urandom_range(20, 100);
    for (int i = 0; i < passes; i++) begin
      if ($urandom_range(0, 7) == 0) closed_beat(1'b0, (i == 0) ? start : 0);
      else plane_beat($urandom_range(0, 2), $urandom_range(0, 3) != 0, $urandom_range(0, 3) == 0, (i == 0) ? start : 0);
    end
    requests_at(start + $urandom_range(0, passes), mode, start);
  endtask

  // A run of beats of a closed context: beats 0 alone, beats 0 and 1 in turn, or a mix
  task automatic trial_closed_run(int start, int mode);
    int length;
    int shape;
    length = $urandom_range(20, 150);
    shape = $urandom_range(0, 2);
    for (int i = 0; i < length; i++) begin
      case (shape)
        0: closed_beat(1'b0, (i == 0) ? start : 0);
        1: closed_beat(i % 2, (i == 0) ? start : 0);
        default: closed_beat($urandom_range(0, 1), (i == 0) ? start : 0);
      endcase
    end
    requests_at(start + $urandom_range(0, length), mode, start);
  endtask

  // A full write pass of plane 3 directly behind one to four beats 0
  task automatic trial_pass_behind(int start, int mode);
    int ahead;
    ahead = $urandom_range(1, 4);
    for (int i = 0; i < ahead; i++) begin
      if ($urandom_range(0, 1) == 0) closed_beat(1'b0, (i == 0) ? start : 0);
      else plane_beat($urandom_range(0, 2), 1'b1, 0, (i == 0) ? start : 0);
    end
    top.test_bench.push_beats(0, 3, 1'b0, -1);
    requests_at(start + $urandom_range(0, ahead + 4), mode, start);
  endtask

  // Rounds of EXTEND, SHARE, RELEASE and OPEN of ctx 2 inside a run of beats 0
  task automatic trial_command_run(int start, int mode);
    int length;
    int index;
    length = $urandom_range(30, 200);
    for (int i = 0; i < length; i++) closed_beat(1'b0, (i == 0) ? start : 0);
    for (int r = 0; r <= length / 60; r++) begin
      top.test_bench.issue(OP_EXTEND, 2, 0, $urandom_range(0, 3), 0, 0, index, (r == 0) ? start + $urandom_range(0, 10) : 0);
      top.test_bench.issue(OP_SHARE, 2, 1, 0, 0, $urandom_range(0, 3), index);
      top.test_bench.issue(OP_RELEASE, 2, 0, 0, 0, 0, index);
      top.test_bench.issue(OP_OPEN, 2, 0, 0, 0, 0, index);
    end
    requests_at(start + $urandom_range(0, length), mode, start);
  endtask

  // Same-beat XORs of two planes, which bank 0 takes every third cycle, with beats 0 of a closed
  // context among them
  task automatic trial_xor_backlog(int start, int mode);
    int passes;
    passes = $urandom_range(16, 60);
    for (int i = 0; i < passes; i++) begin
      plane_beat($urandom_range(0, 1), 1'b1, 0, (i == 0) ? start : 0);
      if ($urandom_range(0, 2) == 0) closed_beat(1'b0);
    end
    requests_at(start + $urandom_range(0, passes + 20), mode, start);
  endtask

  // The xor run's first-beat backlog case with pairs of beats 0 of a closed context added: 50 XORs
  // of beat 0 of planes 0 and 1 in turn, egress 1 streaming plane 1 from the start and egress 0
  // asking for plane 0 inside the burst
  task automatic trial_backlog_pairs(int start);
    for (int i = 0; i < 50; i++) begin
      plane_beat(i % 2, 1'b1, 0, (i == 0) ? start : 0);
      if ($urandom_range(0, 5) == 0) begin
        closed_beat(1'b0);
        closed_beat(1'b0);
      end
    end
    top.test_bench.request(1, 0, 1, start);
    top.test_bench.request(0, 0, 0, start + $urandom_range(20, 50));
  endtask

  // Beats 0 and 1 in turn, of a closed context or as two-beat XOR passes, with both ports asking
  // at one edge
  task automatic trial_both_ports(int start);
    int length;
    bit closed;
    int at;
    length = $urandom_range(20, 100);
    closed = $urandom_range(0, 1);
    for (int i = 0; i < length; i++) begin
      if (closed) closed_beat(i % 2, (i == 0) ? start : 0);
      else top.test_bench.push_beats(0, (i / 2) % 3, 1'b1, -1, i % 2, i % 2, (i == 0) ? start : 0);
    end
    at = start + $urandom_range(0, length);
    top.test_bench.request(0, 0, $urandom_range(0, 3), at);
    top.test_bench.request(1, 0, $urandom_range(0, 3), at);
  endtask

  task automatic settle_trial();
    top.test_bench.wait_ingress_drained();
    top.test_bench.wait_answers(0, top.test_bench.requests_issued[0]);
    top.test_bench.wait_answers(1, top.test_bench.requests_issued[1]);
    if (top.test_bench.commands_issued > 0) top.test_bench.wait_until_answered(top.test_bench.commands_issued - 1);
    top.test_bench.wait_edges($urandom_range(0, 20));
  endtask

  initial begin
    int start;
    int answers_before;
    int longest_before;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(seed));
    foreach (answers[k]) begin
      answers[k] = 0;
      longest[k] = 0;
      trials_run[k] = 0;
      pass_cycles[k] = 0;
    end

    // The bench's own run waits for the probe once the block is out of reset
    while (top.test_bench == null) #1;
    while (top.test_bench.ready_seen != 4'hF) @(posedge top.ports.clk);

    // Commands here only shape the lookups. The commands run holds their responses, and the probe
    // counts those over their bounds.
    top.test_bench.hold_command_bounds = 1'b0;

    top.test_bench.open_context(0);
    for (int p = 0; p < PLANES; p++) begin
      top.test_bench.extend_plane(0, p, 0);
      top.test_bench.push_beats(0, p, 1'b0, -1);
    end
    top.test_bench.wait_ingress_drained();
    top.test_bench.open_context(2);

    for (int t = 0; t < trials; t++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        answers_before = top.test_bench.answers_timed;
        longest_before = top.test_bench.first_beat_longest;
        top.test_bench.first_beat_longest = 0;
        top.test_bench.ingress_plane_max = 0;

        // Kinds that store beats can fill bank queues, where ig_ready may drop
        top.test_bench.ingress_stall_allowed = kind inside {0, 2, 4, 5, 6};
        start = top.test_bench.edge_count + 4;
        case (kind)
          0: trial_random(start, $urandom_range(0, 3));
          1: trial_closed_run(start, $urandom_range(0, 3));
          2: trial_pass_behind(start, $urandom_range(0, 3));
          3: trial_command_run(start, $urandom_range(0, 3));
          4: trial_xor_backlog(start, $urandom_range(0, 3));
          5: trial_backlog_pairs(start);
          default: trial_both_ports(start);
        endcase
        settle_trial();
        answers[kind] += top.test_bench.answers_timed - answers_before;
        if (top.test_bench.first_beat_longest > longest[kind]) longest[kind] = top.test_bench.first_beat_longest;
        if (longest_before > top.test_bench.first_beat_longest) top.test_bench.first_beat_longest = longest_before;
        if (top.test_bench.ingress_plane_max > pass_cycles[kind]) pass_cycles[kind] = top.test_bench.ingress_plane_max;
        trials_run[kind]++;
      end
    end
    top.test_bench.probe_done = 1'b1;
  end

  final begin
    $display("FIRST_BEAT seed %0d", seed);
    for (int k = 0; k < KINDS; k++)
      $display("FIRST_BEAT %-14s trials %5d answers %6d longest %3d pass %3d", kind_name(k), trials_run[k], answers[k], longest[k],
               pass_cycles[k]);
  end

endmodule
