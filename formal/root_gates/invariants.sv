// Invariants of the units, proved on each unit alone and assumed where the unit is compared

// Egress port. The gated registers hold work only while the port is busy. Every beat popped is
// in the pop register, the arrival register, the skid or the output register. Each bank's read
// credits, and the reads that its returns may answer, follow from the read and pop indexes,
// since a stream reads and pops in beat order.
module egress_invariants
  import sbm_pkg::*;
(
  input  logic                                  rst_n,
  input  logic                                  busy,
  input  logic                                  streaming,
  input  logic                                  start_pending,
  input  logic                                  lookup_wait,
  input  logic                                  out_valid,
  input  logic                                  out_error,
  input  logic                                  out_last,
  input  logic                                  hold_end,
  input  logic                                  link_request,
  input  logic                                  next_valid,
  input  logic                                  seen,
  input  logic                                  arrival,
  input  logic                                  arrival_odd,
  input  logic [1:0]                            skid_count,
  input  logic [BANKS-1:0]                      pop,
  input  logic [BEAT_INDEX_BITS-1:0]            issue_index,
  input  logic [BEAT_INDEX_BITS-1:0]            pop_index,
  input  logic [BEAT_INDEX_BITS-1:0]            load_index,
  input  logic [BANKS-1:0][2:0]                 credit,
  input  logic                                  lookup_granted,
  input  logic                                  link_granted,
  input  logic [BANKS-1:0][3:0]                 reads_out,
  input  logic [1:0][BANKS-1:0]                 popped,
  output logic                                  holds
);

  logic [BEAT_INDEX_BITS-1:0] uncounted;
  logic [BEAT_INDEX_BITS-1:0] counted;
  logic [BANKS-1:0]           reads_kept;
  logic [BANKS-1:0]           credits_kept;
  logic                       idle_state;

  always_comb begin
    // Pops that the return contract has not counted yet
    uncounted = 8'(|pop) + 8'(|popped[0]) + 8'(|popped[1]);
    counted = pop_index - uncounted;
    for (int b = 0; b < BANKS; b++) begin
      reads_kept[b] = 8'(reads_out[b])
                      == ((issue_index + 8'd3 - 8'(b)) >> 2) - ((counted + 8'd3 - 8'(b)) >> 2);
      credits_kept[b] = 8'(credit[b]) + ((issue_index + 8'd3 - 8'(b)) >> 2)
                        - ((pop_index - 8'(|pop) + 8'd3 - 8'(b)) >> 2) == 8'(BANK_QUEUE_DEPTH);
    end

    idle_state = issue_index == pop_index && pop_index == load_index
                 && (issue_index == '0 || (issue_index == 8'd144 && !busy))
                 && pop == '0 && !arrival && !arrival_odd && skid_count == '0 && !seen
                 && !next_valid && !link_request && !link_granted && popped == '0;

    holds = !rst_n || (
      (!streaming || (busy && issue_index != '0))
      && (!start_pending || (busy && !streaming))
      && (!lookup_wait || (busy && !streaming && !start_pending))
      && (!lookup_granted || (busy && !streaming && !start_pending))
      && (!out_valid || busy)
      && (!out_valid || out_error || (streaming && load_index != '0))
      && (!out_valid || !out_error
          || (!streaming && !lookup_wait && !lookup_granted && !start_pending))
      && (!out_valid || !out_last || out_error || load_index == 8'd144)
      && (!hold_end || !busy)
      && issue_index <= 8'd144 && pop_index <= issue_index
      && load_index <= pop_index && skid_count <= 2'd2
      && pop_index == load_index + 8'(|pop) + 8'(arrival) + 8'(skid_count)
      && pop_index >= uncounted
      && (pop == '0 || pop == 4'd1 << 2'(pop_index - 8'd1))
      && (popped[0] == '0 || popped[0] == 4'd1 << 2'(pop_index - 8'(|pop) - 8'd1))
      && (popped[1] == '0 || popped[1] == 4'd1 << 2'(pop_index - 8'(|pop) - 8'(|popped[0]) - 8'd1))
      && &reads_kept && &credits_kept
      && (!seen || pop_index <= 8'd1)
      && (!next_valid || (issue_index != '0 && issue_index <= 8'd128))
      && (!link_request || (!next_valid && issue_index <= 8'd128))
      && (!link_granted || (!next_valid && !link_request && issue_index <= 8'd128))
      && (streaming || idle_state));
  end

endmodule

// Reads of one egress port held in one bank: in the port register, the read queue, the return
// stage or the return FIFO, each read in exactly one of them. The queue and the FIFO fill from
// entry 0 up.
module bank_reads_held
  import sbm_pkg::*;
(
  input  logic                        port_valid,
  input  logic [BANK_QUEUE_DEPTH-1:0] queued,
  input  logic                        staged,
  input  logic [BANK_QUEUE_DEPTH-1:0] returned,
  output logic [7:0]                  count,
  output logic                        filled_in_order
);

  assign filled_in_order = (queued & (queued + 1'b1)) == '0 && (returned & (returned + 1'b1)) == '0;

  always_comb begin
    count = 8'(port_valid) + 8'(staged);
    for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
      count = count + 8'(queued[i]) + 8'(returned[i]);
    end
  end

endmodule
