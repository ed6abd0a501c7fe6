// Write queue. The kind, slot and sub-bank of each beat sit in a request queue whose head is a
// register, for the arbiter. The 256 data bits stay in place in a ring of entries written at a
// one-hot pointer on every port beat, so no late grant reaches them. A credit pulse follows
// every beat that leaves for its sub-bank. A read of a beat that a stored entry writes waits until
// that entry has left, so it returns every write and XOR of its beat that arrived in an earlier
// cycle.
module sbm_bank_write_queue
  import sbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 port_valid,
  input  logic                 port_xor,
  input  logic [SLOT_BITS-1:0] port_slot,
  input  logic [3:0]           port_sub,
  input  logic [BEAT_BITS-1:0] port_data,

  output logic                 head_valid,
  output logic                 head_xor,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [3:0]           head_sub,
  output logic [BEAT_BITS-1:0] head_data,
  input  logic                 grant,

  output logic                 credit,
  output logic                 busy,

  // Reads at the heads of the read queues, and whether each waits for a stored write
  input  logic [SLOT_BITS-1:0] read0_slot,
  input  logic [3:0]           read0_sub,
  input  logic [SLOT_BITS-1:0] read1_slot,
  input  logic [3:0]           read1_sub,
  output logic                 read0_behind,
  output logic                 read1_behind
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;

  logic [DEPTH-1:0]     stored;
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [BEAT_BITS-1:0] stored_data;
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [DEPTH-1:0][1 + SLOT_BITS + 4 - 1:0] stored_request;
  logic [DEPTH-1:0]     read0_match;
  logic [DEPTH-1:0]     read1_match;

  // Fields
  sbm_bank_request_queue #(
    .WIDTH (1 + SLOT_BITS + 4)
  ) u_fields (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_valid     (port_valid),
    .port_request   ({port_xor, port_slot, port_sub}),
    .head_valid     (head_valid),
    .head_request   ({head_xor, head_slot, head_sub}),
    .grant          (grant),
    .stored         (stored),
    .stored_request (stored_request)
  );

  // Reads behind stored writes of their beat. The entry's sub-bank and the read's are one-hot.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      read0_match[i] = stored[i] && stored_request[i][4 +: SLOT_BITS] == read0_slot
                       && stored_request[i][3:0] == read0_sub;
      read1_match[i] = stored[i] && stored_request[i][4 +: SLOT_BITS] == read1_slot
                       && stored_request[i][3:0] == read1_sub;
    end
  end

  assign read0_behind = |read0_match;
  assign read1_behind = |read1_match;

  // Data
  always_comb begin
    stored_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_data = stored_data | (entry[i] & {BEAT_BITS{read_select[i]}});
    end
  end

  assign head_data = stored[0] ? stored_data : port_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (port_valid && write_select[i]) begin
        entry[i] <= port_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      credit <= 1'b0;
    end else begin
      if (port_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (grant) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      credit <= grant;
    end
  end

  assign busy = (|stored) || credit;

endmodule
