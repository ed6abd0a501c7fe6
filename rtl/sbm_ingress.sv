// Ingress port. Every beat is checked against its context and then either written to its bank or
// dropped and counted. A beat is checked as it enters the check stage: beat 0 of a pass looks up
// its context, head slot and hold in the control unit, and a later beat reads the context flags
// and is compared with the hold as the beat ahead of it leaves it. Each new chain slot starts a
// link read for the next one, so the slot of every sixteenth beat is known long before it is due.
module sbm_ingress
  import sbm_pkg::*;
(
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
  input  logic                        core_ready,
  input  logic                        hold_counters,

  // Port
  input  logic                        ig_valid,
  output logic                        ig_ready_reg,
  input  logic [CTX_BITS-1:0]         ig_ctx,
  input  logic [PLANE_BITS-1:0]       ig_plane,
  input  logic [BEAT_INDEX_BITS-1:0]  ig_beat,
  input  logic                        ig_xor,
  input  logic [BEAT_BITS-1:0]        ig_data,

  // Context lookup
  output logic                        lookup_valid,
  output logic [CTX_BITS-1:0]         lookup_ctx,
  output logic [PLANE_BITS-1:0]       lookup_plane,
  output logic                        lookup_xor,
  input  logic                        lookup_grant,
  input  logic                        lookup_done,
  input  logic                        lookup_open,
  input  logic                        lookup_allocated,
  input  logic                        lookup_complete,
  input  logic                        lookup_hold,
  input  logic [SLOT_BITS-1:0]        lookup_head,

  // Context flags
  output logic [CTX_BITS-1:0]         flags_ctx,
  output logic [PLANE_BITS-1:0]       flags_plane,
  input  logic                        flags_open,
  input  logic                        flags_allocated,
  input  logic                        flags_complete,

  // Chain links
  output logic                        link_valid,
  output logic [SLOT_BITS-1:0]        link_slot,
  input  logic                        link_grant,
  input  logic                        link_done,
  input  logic [SLOT_BITS-1:0]        link_next,

  // Plane complete and hold
  output logic                        complete_valid,
  output logic [CTX_BITS-1:0]         complete_ctx,
  output logic [PLANE_BITS-1:0]       complete_plane,
  output logic                        hold_end,
  input  logic                        hold_cancel,

  // Writes
  output logic                        write_valid,
  output logic [1:0]                  write_bank,
  output logic                        write_xor,
  output logic [SLOT_BITS-1:0]        write_slot,
  output logic [1:0]                  write_sub,
  output logic [BEAT_BITS-1:0]        write_data,
  input  logic [BANKS-1:0]            write_credit,

  // Progress for the egress ports: beats accepted 6 or more cycles ago, and beats written or
  // dropped, both modulo 32
  output logic [4:0]                  accepted_old,
  output logic [4:0]                  retired,

  // Drop counters
  output logic [7:0]                  drop_closed,
  output logic [7:0]                  drop_plane,
  output logic [7:0]                  drop_order,

  // Clock gating
  output logic                        wake,
  output logic                        clock_enable
);

  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDITS_FULL = CREDIT_BITS'(BANK_QUEUE_DEPTH);
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(BEATS_PER_PLANE - 1);
  localparam int SLOT_BEAT_BITS = $clog2(BEATS_PER_SLOT);
  localparam int CHAIN_BITS = BEAT_INDEX_BITS - SLOT_BEAT_BITS;
  localparam logic [CHAIN_BITS-1:0] LAST_CHAIN_SLOT = CHAIN_BITS'(SLOTS_PER_PLANE - 1);

  typedef struct packed {
    logic [CTX_BITS-1:0]        ctx;
    logic [PLANE_BITS-1:0]      plane;
    logic [BEAT_INDEX_BITS-1:0] beat;
    logic                       xor_pass;
    logic [BEAT_BITS-1:0]       data;
  } beat_t;

  // Port registers
  logic                        capture_valid;
  beat_t                       capture;
  logic                        capture_beat0;

  // Skid queue. The fields that address the lookup and the flags have their own read pointer
  // and occupied flag, apart from the wide data select.
  beat_t                       queue [2];
  logic [1:0]                  queue_beat0;
  logic [1:0]                  queue_count;
  logic [1:0]                  queue_count_next;
  logic                        queue_held;
  logic                        queue_read;
  logic                        queue_read_fields;
  logic                        queue_write;
  logic                        queue_push;
  logic                        queue_pop;

  // Source of the check stage
  beat_t                       source;
  logic                        source_valid;
  logic [CTX_BITS-1:0]         source_ctx;
  logic [PLANE_BITS-1:0]       source_plane;
  logic [BEAT_INDEX_BITS-1:0]  source_beat;
  logic                        source_xor;
  logic                        source_beat0;
  logic                        source_match;
  logic                        source_complete;
  logic                        source_forward;
  logic                        take_source;

  // Hold as the check stage leaves it
  logic                        ahead_active;
  logic [CTX_BITS-1:0]         ahead_ctx;
  logic [PLANE_BITS-1:0]       ahead_plane;
  logic                        ahead_xor;
  logic [BEAT_INDEX_BITS-1:0]  ahead_next;

  // Check stage
  logic                        check_valid;
  beat_t                       check;
  logic                        check_beat0;
  logic                        check_last;
  logic                        check_needs_next;
  logic                        check_forward;
  logic                        check_ok;
  logic                        check_closed;
  logic                        check_plane;
  logic                        check_advance;
  logic                        check_leave;
  logic                        store;
  logic                        reason_closed;
  logic                        reason_plane;
  logic                        completing_now;
  logic [SLOT_BITS-1:0]        check_slot;

  // Lookup result, kept while beat 0 waits for the issue stage
  logic                        result_held;
  logic                        result_open;
  logic                        result_allocated;
  logic                        result_complete;
  logic                        result_hold;
  logic [SLOT_BITS-1:0]        result_head;
  logic                        found_open;
  logic                        found_allocated;
  logic                        found_complete;
  logic                        found_hold;
  logic [SLOT_BITS-1:0]        found_head;
  logic                        found_complete_seen;

  // Issue stage
  logic                        issue_valid;
  logic [1:0]                  issue_bank;
  logic [1:0]                  issue_sub;
  logic                        issue_xor;
  logic [SLOT_BITS-1:0]        issue_slot;
  logic [BEAT_BITS-1:0]        issue_data;
  logic                        issue_credit;
  logic                        issue;
  logic                        issue_free;
  logic [1:0]                  issue_bank_next;

  // Hold of the pass in progress
  logic                        hold_active;
  logic [CTX_BITS-1:0]         hold_ctx;
  logic [PLANE_BITS-1:0]       hold_plane;
  logic                        hold_xor;
  logic [BEAT_INDEX_BITS-1:0]  hold_next;
  logic                        end_pending;
  logic                        pass_start;
  logic                        pass_last;

  // Plane just completed by this port, ahead of the control unit's flag
  logic [1:0]                  recent_count;
  logic [CTX_BITS-1:0]         recent_ctx;
  logic [PLANE_BITS-1:0]       recent_plane;

  // Chain
  logic [SLOT_BITS-1:0]        current_slot;
  logic [SLOT_BITS-1:0]        next_slot;
  logic                        next_valid;
  logic                        next_valid_next;
  logic                        link_request;
  logic                        link_request_next;
  logic [SLOT_BITS-1:0]        link_request_slot;
  logic                        link_wait;
  logic                        link_wait_next;
  logic                        link_discard;
  logic                        link_busy;
  logic                        link_start;
  logic                        chain_reset;

  // Credits
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit_next;
  logic [BANKS-1:0]                  credit_left;
  logic                              credits_out;

  // Progress
  logic [3:0]                        accepted_delay;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= ig_valid && ig_ready_reg;
    end
  end

  always_ff @(posedge clk) begin
    capture.ctx <= ig_ctx;
    capture.plane <= ig_plane;
    capture.beat <= ig_beat;
    capture.xor_pass <= ig_xor;
    capture.data <= ig_data;
  end

  assign capture_beat0 = capture.beat == '0;

  // A beat accepted now may still have to wait in the queue, so ready needs room for it and for
  // the beat that may already sit in the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ig_ready_reg <= 1'b0;
    end else begin
      ig_ready_reg <= core_ready && (queue_count_next + {1'b0, ig_ready_reg}) <= 2'd1;
    end
  end

  // Skid queue
  assign take_source = source_valid && check_advance && (!source_beat0 || lookup_grant);
  assign queue_pop = take_source && queue_count != 2'd0;
  assign queue_push = capture_valid && !(take_source && queue_count == 2'd0);
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_held <= 1'b0;
      queue_read <= 1'b0;
      queue_read_fields <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_held <= queue_count_next != 2'd0;
      if (queue_pop) begin
        queue_read <= !queue_read;
        queue_read_fields <= !queue_read_fields;
      end
      if (queue_push) begin
        queue_write <= !queue_write;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue[queue_write] <= capture;
      queue_beat0[queue_write] <= capture_beat0;
    end
  end

  // Source
  assign source = (queue_count != 2'd0) ? queue[queue_read] : capture;
  assign source_valid = queue_held || capture_valid;
  assign source_ctx = queue_held ? queue[queue_read_fields].ctx : capture.ctx;
  assign source_plane = queue_held ? queue[queue_read_fields].plane : capture.plane;
  assign source_beat = queue_held ? queue[queue_read_fields].beat : capture.beat;
  assign source_xor = queue_held ? queue[queue_read_fields].xor_pass : capture.xor_pass;
  assign source_beat0 = queue_held ? queue_beat0[queue_read_fields] : capture_beat0;

  // Beat 0 looks up its context as it enters the check stage. It waits at the source while an
  // egress lookup has the table, and ig_ready is low until the core is ready.
  assign lookup_valid = source_valid && check_advance && source_beat0;
  assign lookup_ctx = source_ctx;
  assign lookup_plane = source_plane;

  // The hold that the source is compared with is the one that the check stage's beat leaves
  always_comb begin
    ahead_active = hold_active;
    ahead_ctx = hold_ctx;
    ahead_plane = hold_plane;
    ahead_xor = hold_xor;
    ahead_next = hold_next;
    if (check_valid && store && check_beat0) begin
      ahead_active = 1'b1;
      ahead_ctx = check.ctx;
      ahead_plane = check.plane;
      ahead_xor = check.xor_pass;
      ahead_next = BEAT_INDEX_BITS'(1);
    end else if (check_valid && store) begin
      ahead_active = !check_last;
      ahead_next = hold_next + BEAT_INDEX_BITS'(1);
    end
  end

  assign source_match = ahead_active && source_ctx == ahead_ctx && source_plane == ahead_plane
                        && source_xor == ahead_xor && source_beat == ahead_next;

  // A beat 143 of a write pass in the check stage, or stored in the last two cycles, has completed
  // its plane before the control unit shows it. The source then counts the plane as complete, and
  // an XOR beat 0 asks for its hold as if it were.
  assign completing_now = check_valid && store && check_last && !check.xor_pass;
  assign source_forward = (completing_now && source_ctx == check.ctx && source_plane == check.plane)
                          || (recent_count != 2'd0 && source_ctx == recent_ctx
                              && source_plane == recent_plane);
  assign lookup_xor = source_xor && !source_forward;

  // Flags of a beat other than beat 0, registered as it enters the check stage
  assign flags_ctx = source_ctx;
  assign flags_plane = source_plane;
  assign source_complete = flags_complete || source_forward;

  // Check stage advance. A beat that is to be stored in a new chain slot waits for its link read,
  // which is then on its way.
  assign issue_free = !issue_valid || issue_credit;
  assign check_advance = !check_valid || (issue_free && !(check_needs_next && check_ok && !next_valid));
  assign check_leave = check_valid && check_advance;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (check_advance) begin
      check_valid <= take_source;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_source) begin
      check <= source;
      check_beat0 <= source_beat0;
      check_last <= source_beat == LAST_BEAT;
      check_needs_next <= source_beat[SLOT_BEAT_BITS-1:0] == '0 && !source_beat0;
      check_forward <= source_forward;
      check_ok <= flags_open && flags_allocated && (!source_xor || source_complete) && source_match;
      check_closed <= !flags_open;
      check_plane <= flags_open && (!flags_allocated || (source_xor && !source_complete));
    end
  end

`ifndef SYNTHESIS
  // The egress ports ask once per request and a command takes one cycle after them, so a lookup
  // waits three cycles at most
  logic [1:0] lookup_refused;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lookup_refused <= '0;
    end else begin
      assert (!(lookup_valid && !lookup_grant && lookup_refused == 2'd3))
        else $error("ingress lookup refused four cycles in a row");
      lookup_refused <= (lookup_valid && !lookup_grant) ? lookup_refused + 2'd1 : 2'd0;
    end
  end
`endif

  // Lookup result
  assign found_open = result_held ? result_open : lookup_open;
  assign found_allocated = result_held ? result_allocated : lookup_allocated;
  assign found_complete = result_held ? result_complete : lookup_complete;
  assign found_hold = result_held ? result_hold : lookup_hold;
  assign found_head = result_held ? result_head : lookup_head;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      result_held <= 1'b0;
    end else if (check_advance) begin
      result_held <= 1'b0;
    end else if (lookup_done) begin
      result_held <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_done) begin
      result_open <= lookup_open;
      result_allocated <= lookup_allocated;
      result_complete <= lookup_complete;
      result_hold <= lookup_hold;
      result_head <= lookup_head;
    end
  end

  // Check
  assign store = check_beat0 ? found_hold : check_ok;
  assign reason_closed = check_beat0 ? !found_open : check_closed;
  assign found_complete_seen = found_complete || check_forward;
  assign reason_plane = check_beat0
                        ? found_open && (!found_allocated || (check.xor_pass && !found_complete_seen))
                        : check_plane;
  assign pass_start = check_leave && store && check_beat0;
  assign pass_last = check_leave && store && check_last;

  always_comb begin
    if (check_beat0) begin
      check_slot = found_head;
    end else if (check_needs_next) begin
      check_slot = next_slot;
    end else begin
      check_slot = current_slot;
    end
  end

  // Issue stage
  assign issue = issue_valid && issue_credit;

  // The issue stage loads only when a beat leaves the check stage. An empty check stage also
  // advances, and must not drop a beat that still waits here for its write credit.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (check_leave) begin
      issue_valid <= store;
    end else if (issue) begin
      issue_valid <= 1'b0;
    end
  end

  assign issue_bank_next = check_leave ? check.beat[1:0] : issue_bank;

  always_ff @(posedge gated_clk) begin
    if (check_leave) begin
      issue_bank <= issue_bank_next;
      issue_sub <= check.beat[3:2];
      issue_xor <= check.xor_pass;
      issue_slot <= check_slot;
      issue_data <= check.data;
    end
  end

  assign write_valid = issue;
  assign write_bank = issue_bank;
  assign write_xor = issue_xor;
  assign write_slot = issue_slot;
  assign write_sub = issue_sub;
  assign write_data = issue_data;

  // Progress. Each beat leaves the ingress in order, written when it issues or dropped when it
  // leaves the check stage. A beat accepted in cycle a is counted in accepted_old from cycle
  // a + 6, on the free clock, since the port registers run on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_delay <= '0;
      accepted_old <= '0;
    end else begin
      accepted_delay <= {accepted_delay[2:0], capture_valid};
      accepted_old <= accepted_old + 5'(accepted_delay[3]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      retired <= '0;
    end else begin
      retired <= retired + 5'(issue) + 5'(check_leave && !store);
    end
  end

  // Write credits. Whether the issue stage's bank holds a credit is registered a cycle ahead,
  // because the lookup request waits on the issue stage.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_next[b] = credit[b] - CREDIT_BITS'(issue && issue_bank == 2'(b))
                       + CREDIT_BITS'(write_credit[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_left[b] = write_credit[b] || credit[b] > CREDIT_BITS'(1)
                       || (credit[b] == CREDIT_BITS'(1) && !(issue && issue_bank == 2'(b)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credit <= {BANKS{CREDITS_FULL}};
      issue_credit <= 1'b1;
    end else begin
      credit <= credit_next;
      issue_credit <= credit_left[issue_bank_next];
    end
  end

  assign credits_out = credit[0] != CREDITS_FULL || credit[1] != CREDITS_FULL
                       || credit[2] != CREDITS_FULL || credit[3] != CREDITS_FULL;

  // Hold
  // A RELEASE cancel never meets the lookup result of a new hold, because the control unit does
  // not cancel a hold that is replaced at the edge of its RELEASE.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hold_active <= 1'b0;
    end else if (pass_start) begin
      hold_active <= 1'b1;
    end else if (pass_last || hold_cancel) begin
      hold_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_start) begin
      hold_ctx <= check.ctx;
      hold_plane <= check.plane;
      hold_xor <= check.xor_pass;
      hold_next <= BEAT_INDEX_BITS'(1);
    end else if (check_leave && store) begin
      hold_next <= hold_next + BEAT_INDEX_BITS'(1);
    end
  end

  // The end of a hold after beat 143 is reported only in a cycle without a beat 0 at the source,
  // so that it can never end a hold that a new beat 0 takes at the same edge. A new hold replaces
  // the old one in the control unit and needs no report.
  assign hold_end = end_pending && !(source_valid && source_beat0) && !(lookup_done && lookup_hold)
                    && !hold_cancel;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (pass_last) begin
      end_pending <= 1'b1;
    end else if (hold_end || (lookup_done && lookup_hold) || hold_cancel) begin
      end_pending <= 1'b0;
    end
  end

  // Plane complete
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      recent_count <= 2'd0;
    end else begin
      complete_valid <= pass_last && !check.xor_pass;
      if (pass_last && !check.xor_pass) begin
        recent_count <= 2'd2;
      end else if (recent_count != 2'd0) begin
        recent_count <= recent_count - 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_last && !check.xor_pass) begin
      complete_ctx <= check.ctx;
      complete_plane <= check.plane;
      recent_ctx <= check.ctx;
      recent_plane <= check.plane;
    end
  end

  // Chain walk
  // A RELEASE leaves the link read in flight alone, because a beat checked before it may still
  // wait for that slot.
  assign chain_reset = pass_last;
  assign link_start = pass_start
                      || (check_leave && store && check_needs_next
                          && check.beat[BEAT_INDEX_BITS-1:SLOT_BEAT_BITS] < LAST_CHAIN_SLOT);
  assign link_busy = link_request || link_wait;
  assign link_valid = link_request;
  assign link_slot = link_request_slot;

  always_comb begin
    link_wait_next = link_request && link_grant;
    link_request_next = link_start || (link_request && !link_grant && !chain_reset);
    if (link_start || chain_reset || (check_leave && store && check_needs_next)) begin
      next_valid_next = 1'b0;
    end else if (link_done && !link_discard) begin
      next_valid_next = 1'b1;
    end else begin
      next_valid_next = next_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      link_request <= 1'b0;
      link_wait <= 1'b0;
      link_discard <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      link_request <= link_request_next;
      link_wait <= link_wait_next;
      link_discard <= link_request && link_grant && (link_start || chain_reset);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (link_start) begin
      link_request_slot <= check_slot;
    end
    if (check_leave && store) begin
      current_slot <= check_slot;
    end
    if (link_done && !link_discard) begin
      next_slot <= link_next;
    end
  end

  // Drop counters
  always_ff @(posedge gated_clk) begin
    if (!rst_n || hold_counters) begin
      drop_closed <= 8'd0;
      drop_plane <= 8'd0;
      drop_order <= 8'd0;
    end else if (check_leave && !store) begin
      if (reason_closed) begin
        if (drop_closed != 8'hFF) begin
          drop_closed <= drop_closed + 8'd1;
        end
      end else if (reason_plane) begin
        if (drop_plane != 8'hFF) begin
          drop_plane <= drop_plane + 8'd1;
        end
      end else if (drop_order != 8'hFF) begin
        drop_order <= drop_order + 8'd1;
      end
    end
  end

  // Clock gating
  assign wake = capture_valid || queue_count != 2'd0 || check_valid || issue_valid;
  assign clock_enable = wake || link_busy || end_pending || complete_valid || recent_count != 2'd0
                        || credits_out || hold_cancel
                        || (hold_counters
                            && (drop_closed != 8'd0 || drop_plane != 8'd0 || drop_order != 8'd0));

endmodule
