// Egress port. A request looks up its context in the control unit. A plane that is open,
// allocated and complete is held and streamed, and any other request gets one error beat. Reads
// go to the banks in beat order as far ahead as the read credits allow, and the returns are
// popped in beat order. A popped beat passes the spine's pair register and lands one edge later
// in the output register or a two-beat skid. The first pop waits one cycle after its beat
// arrives, so a later read that loses its sub-bank once leaves no gap. The first read waits until
// the ingress has written or dropped every beat accepted 5 or more cycles before the request,
// so the stream reflects those beats even while bank queues hold the ingress back.
module sbm_egress
  import sbm_pkg::*;
(
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
  input  logic                        core_ready,
  input  logic                        hold_counters,

  // Request port
  input  logic                        req_valid,
  output logic                        req_ready_reg,
  input  logic [CTX_BITS-1:0]         req_ctx,
  input  logic [PLANE_BITS-1:0]       req_plane,

  // Beat port
  output logic                        out_valid_reg,
  input  logic                        out_ready,
  output logic [BEAT_BITS-1:0]        out_data,
  output logic [BEAT_INDEX_BITS-1:0]  out_beat,
  output logic                        out_last,
  output logic                        out_error,

  // Context lookup
  output logic                        lookup_valid,
  output logic [CTX_BITS-1:0]         lookup_ctx,
  output logic [PLANE_BITS-1:0]       lookup_plane,
  input  logic                        lookup_grant,
  input  logic                        lookup_done,
  input  logic                        lookup_hold,
  input  logic [SLOT_BITS-1:0]        lookup_head,

  // Chain links
  output logic                        link_valid,
  output logic [SLOT_BITS-1:0]        link_slot,
  input  logic                        link_grant,
  input  logic                        link_done,
  input  logic [SLOT_BITS-1:0]        link_next,

  output logic                        hold_end,

  // Ingress progress: beats accepted 6 or more cycles ago, and beats written or dropped, both
  // counted modulo 32
  input  logic [4:0]                  ingress_accepted_old,
  input  logic [4:0]                  ingress_retired,

  // Reads
  output logic                        read_valid,
  output logic [1:0]                  read_bank,
  output logic [SLOT_BITS-1:0]        read_slot,
  output logic [1:0]                  read_sub,

  // Returns
  input  logic [BANKS-1:0]            return_valid,
  output logic [BANKS-1:0]            pop,
  output logic                        pop_select,
  input  logic [BEAT_BITS-1:0]        return_even_data,
  input  logic [BEAT_BITS-1:0]        return_odd_data,

  // Status and clock gating
  output logic                        accepted,
  output logic                        busy,
  output logic [7:0]                  error_beats,
  output logic                        wake,
  output logic                        clock_enable
);

  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDITS_FULL = CREDIT_BITS'(BANK_QUEUE_DEPTH);
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(BEATS_PER_PLANE - 1);
  localparam logic [BEAT_INDEX_BITS-1:0] END_BEAT = BEAT_INDEX_BITS'(BEATS_PER_PLANE);
  localparam int SLOT_BEAT_BITS = $clog2(BEATS_PER_SLOT);
  localparam int CHAIN_BITS = BEAT_INDEX_BITS - SLOT_BEAT_BITS;
  localparam logic [CHAIN_BITS-1:0] LAST_CHAIN_SLOT = CHAIN_BITS'(SLOTS_PER_PLANE - 1);
  localparam int SKID_DEPTH = 2;

  // Request
  logic                               accept;
  logic                               capture_valid;
  logic [CTX_BITS-1:0]                request_ctx;
  logic [PLANE_BITS-1:0]              request_plane;
  logic                               lookup_wait;
  logic [4:0]                         ingress_target;
  logic [4:0]                         ingress_behind;
  logic                               ingress_settled;
  logic                               start_pending;
  logic [SLOT_BITS-1:0]               start_slot;
  logic                               streaming;
  logic                               error_load;
  logic                               answer_done;
  logic                               stream_done;

  // Reads and chain
  logic [BEAT_INDEX_BITS-1:0]         issue_index;
  logic                               issue_chain_start;
  logic                               first_issue;
  logic                               stream_issue;
  logic [SLOT_BITS-1:0]               current_slot;
  logic [SLOT_BITS-1:0]               next_slot;
  logic                               next_valid;
  logic                               link_request;
  logic                               link_start;
  logic [BANKS-1:0][CREDIT_BITS-1:0]  credit;
  logic [BANKS-1:0]                   credit_available;

  // Pops
  logic [BEAT_INDEX_BITS-1:0]         pop_index;
  logic [1:0]                         pop_bank;
  logic                               seen;
  logic                               room;
  logic                               pop_now;
  logic                               arrival;
  logic                               arrival_odd;
  logic [BEAT_BITS-1:0]               incoming;

  // Output register and skid
  logic [BEAT_BITS-1:0]               skid [SKID_DEPTH];
  logic [1:0]                         skid_count;
  logic                               skid_read;
  logic                               skid_write;
  logic [2:0]                         buffer_count;
  logic [2:0]                         occupancy;
  logic [BEAT_INDEX_BITS-1:0]         load_index;
  logic                               deq;
  logic                               advance;
  logic                               load_from_skid;
  logic                               load_incoming;
  logic                               take_even;
  logic                               take_odd;
  logic                               take_skid;
  logic                               keep;
  logic                               skid_push;

  // Request port
  assign accept = req_valid && req_ready_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      req_ready_reg <= 1'b0;
    end else begin
      capture_valid <= accept;
      req_ready_reg <= core_ready && !accept && !capture_valid && !busy;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_ctx <= req_ctx;
      request_plane <= req_plane;
    end
  end

  assign accepted = capture_valid;

  // Ingress order. In the cycle after the request, the beats accepted 6 or more cycles ago are
  // those accepted 5 or more cycles before it. At most 5 beats are in the ingress at once, so a
  // difference of 1 to 15 between them and the beats that left means that some are still there.
  // The result is registered, so the first read may wait a cycle more than it must, never less.
  // The lookup itself is never delayed, so commands and RELEASE keep their order with the request.
  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      ingress_target <= ingress_accepted_old;
    end
  end

  assign ingress_behind = (capture_valid ? ingress_accepted_old : ingress_target) - ingress_retired;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ingress_settled <= 1'b1;
    end else begin
      ingress_settled <= ingress_behind == '0 || ingress_behind[4];
    end
  end

  // Lookup
  assign lookup_valid = capture_valid || lookup_wait;
  assign lookup_ctx = request_ctx;
  assign lookup_plane = request_plane;
  assign error_load = lookup_done && !lookup_hold;
  assign first_issue = ((lookup_done && lookup_hold) || start_pending) && ingress_settled;

  // A held plane whose first read must wait keeps its head slot here
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (lookup_done && lookup_hold && !ingress_settled) begin
      start_pending <= 1'b1;
    end else if (first_issue) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_done) begin
      start_slot <= lookup_head;
    end
  end

  // Answer
  assign deq = out_valid_reg && out_ready;
  assign stream_done = deq && out_last && !out_error;
  assign answer_done = deq && out_last;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lookup_wait <= 1'b0;
      streaming <= 1'b0;
      hold_end <= 1'b0;
    end else begin
      if (capture_valid) begin
        busy <= 1'b1;
      end else if (answer_done) begin
        busy <= 1'b0;
      end
      lookup_wait <= lookup_valid && !lookup_grant;
      if (first_issue) begin
        streaming <= 1'b1;
      end else if (stream_done) begin
        streaming <= 1'b0;
      end
      hold_end <= stream_done;
    end
  end

  // Reads, in beat order against the credits of each bank
  assign credit_available[0] = credit[0] != '0;
  assign credit_available[1] = credit[1] != '0;
  assign credit_available[2] = credit[2] != '0;
  assign credit_available[3] = credit[3] != '0;
  assign issue_chain_start = issue_index[SLOT_BEAT_BITS-1:0] == '0;
  assign stream_issue = streaming && issue_index != END_BEAT && credit_available[issue_index[1:0]]
                        && (!issue_chain_start || next_valid);

  // The head slot goes from the context memory straight to the spine for beat 0, unless the first
  // read waited
  assign read_valid = first_issue || stream_issue;
  assign read_bank = issue_index[1:0];
  assign read_sub = issue_index[3:2];

  always_comb begin
    if (first_issue) begin
      read_slot = start_pending ? start_slot : lookup_head;
    end else if (issue_chain_start) begin
      read_slot = next_slot;
    end else begin
      read_slot = current_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_index <= '0;
    end else if (capture_valid) begin
      issue_index <= '0;
    end else if (read_valid) begin
      issue_index <= issue_index + BEAT_INDEX_BITS'(1);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDITS_FULL;
      end else begin
        credit[b] <= credit[b] - CREDIT_BITS'(read_valid && read_bank == 2'(b))
                     + CREDIT_BITS'(pop[b]);
      end
    end
  end

`ifndef SYNTHESIS
  // Beat 0 goes out without a credit check, since a stream starts only after the last one's pops
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!first_issue || credit == {BANKS{CREDITS_FULL}})
        else $error("egress stream starts with read credits out");
    end
  end
`endif

  // Chain walk
  assign link_start = first_issue
                      || (stream_issue && issue_chain_start
                          && issue_index[BEAT_INDEX_BITS-1:SLOT_BEAT_BITS] < LAST_CHAIN_SLOT);
  assign link_valid = link_request;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      link_request <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (link_start) begin
        link_request <= 1'b1;
      end else if (link_grant) begin
        link_request <= 1'b0;
      end
      if (read_valid && issue_chain_start) begin
        next_valid <= 1'b0;
      end else if (link_done) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid && issue_chain_start) begin
      current_slot <= read_slot;
    end
    if (link_start) begin
      link_slot <= read_slot;
    end
    if (link_done) begin
      next_slot <= link_next;
    end
  end

  // Pops in beat order. A pop registered at edge t takes the head at t + 1, and the next pop of
  // the same bank comes at least four edges later, when its valid already shows the shift.
  // Occupancy counts the beats on their way in the pop and pair registers. Room leaves out the
  // beat that the decoder takes at this edge, so two skid entries keep one beat per cycle, and
  // the decoder's ready selects between two compares of registers to keep its path short.
  assign pop_bank = pop_index[1:0];
  assign buffer_count = 3'(out_valid_reg) + 3'(skid_count);
  assign occupancy = buffer_count + 3'(|pop) + 3'(arrival);
  assign room = deq ? occupancy <= 3'(SKID_DEPTH + 1) : occupancy <= 3'(SKID_DEPTH);
  assign pop_now = streaming && pop_index != END_BEAT && return_valid[pop_bank] && room
                   && (pop_index != '0 || seen);
  assign pop_select = pop_index[1];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pop_index <= '0;
      pop <= '0;
      seen <= 1'b0;
    end else begin
      seen <= streaming && pop_index == '0 && return_valid[0];
      for (int b = 0; b < BANKS; b++) begin
        pop[b] <= pop_now && pop_bank == 2'(b);
      end
      if (capture_valid) begin
        pop_index <= '0;
      end else if (pop_now) begin
        pop_index <= pop_index + BEAT_INDEX_BITS'(1);
      end
    end
  end

  // Arrival from the pair registers, one edge after the pop
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= |pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    arrival_odd <= pop[1] || pop[3];
  end

  // Output register and skid
  assign incoming = arrival_odd ? return_odd_data : return_even_data;
  assign advance = !out_valid_reg || deq;
  assign load_from_skid = advance && skid_count != 2'd0;
  assign load_incoming = advance && skid_count == 2'd0 && arrival;
  assign skid_push = arrival && !load_incoming;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid_reg <= 1'b0;
      out_error <= 1'b0;
      out_last <= 1'b0;
      load_index <= '0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (error_load) begin
        out_valid_reg <= 1'b1;
        out_error <= 1'b1;
        out_last <= 1'b1;
      end else if (advance) begin
        out_valid_reg <= load_from_skid || load_incoming;
        out_error <= 1'b0;
        out_last <= load_index == LAST_BEAT;
      end
      if (capture_valid) begin
        load_index <= '0;
      end else if (load_from_skid || load_incoming) begin
        load_index <= load_index + BEAT_INDEX_BITS'(1);
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(load_from_skid);
      if (load_from_skid) begin
        skid_read <= !skid_read;
      end
      if (skid_push) begin
        skid_write <= !skid_write;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || error_load) begin
      out_beat <= '0;
    end else if (load_from_skid || load_incoming) begin
      out_beat <= load_index;
    end
  end

  // One-hot selects keep a returning beat's path from the spine short
  assign take_even = load_incoming && !arrival_odd && !error_load;
  assign take_odd = load_incoming && arrival_odd && !error_load;
  assign take_skid = load_from_skid && !error_load;
  assign keep = !load_incoming && !load_from_skid && !error_load;

  always_ff @(posedge gated_clk) begin
    out_data <= ({BEAT_BITS{take_even}} & return_even_data)
                | ({BEAT_BITS{take_odd}} & return_odd_data)
                | ({BEAT_BITS{take_skid}} & skid[skid_read])
                | ({BEAT_BITS{keep}} & out_data);
  end

  always_ff @(posedge gated_clk) begin
    if (skid_push) begin
      skid[skid_write] <= incoming;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(skid_push && skid_count == 2'(SKID_DEPTH))) else $error("egress skid overflow");
    end
  end
`endif

  // Error answers
  always_ff @(posedge gated_clk) begin
    if (!rst_n || hold_counters) begin
      error_beats <= 8'd0;
    end else if (error_load && error_beats != 8'hFF) begin
      error_beats <= error_beats + 8'd1;
    end
  end

  // Clock gating
  assign wake = capture_valid || busy;
  assign clock_enable = wake || hold_end || (hold_counters && error_beats != 8'd0);

endmodule
