// Write queue. The kind, slot and sub-bank of each beat sit in a request queue whose head is a
// register, for the arbiter. The 256 data bits stay in place in a ring of entries written at a
// one-hot pointer on every port beat, so no late grant reaches them. A credit pulse follows
// every beat that leaves for its sub-bank. A read waits while an entry that was stored when the
// read reached the head of its queue writes its beat, so it returns every write and XOR of its
// beat that arrived in an earlier cycle, and a write that comes later never holds it back.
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
  input  logic                 read0_valid,
  input  logic [SLOT_BITS-1:0] read0_slot,
  input  logic [3:0]           read0_sub,
  input  logic                 read0_grant,
  input  logic                 read1_valid,
  input  logic [SLOT_BITS-1:0] read1_slot,
  input  logic [3:0]           read1_sub,
  input  logic                 read1_grant,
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
  logic                 fields_pop;
  logic [1:0][SLOT_BITS-1:0] read_slot;
  logic [1:0][3:0]      read_sub;
  logic [1:0]           read_valid;
  logic [1:0]           read_grant;
  logic [1:0]           read_waited;
  logic [1:0][DEPTH-1:0] read_match;
  logic [1:0][DEPTH-1:0] ahead;
  logic [1:0][DEPTH-1:0] ahead_kept;
  logic [1:0]           read_behind;

  // Fields
  sbm_bank_request_queue #(
    .WIDTH (1 + SLOT_BITS + 4)
  ) u_fields (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_valid     (port_valid),
    .port_request   ({port_xor, port_slot, port_sub}),
    .head_valid     (head_valid),
    .head_request   ({head_xor, head_slot, head_sub}),
    .grant          (grant),
    .stored         (stored),
    .stored_request (stored_request)
  );

  // Reads behind stored writes of their beat. When a read reaches the head of its queue, the
  // stored entries that write its beat are marked, and the marks move with the entries as the
  // queue pops. The read waits while a marked entry is left, so a stream of later writes of one
  // beat can't hold it back. Sub-banks are one-hot.
  assign fields_pop = grant && stored[0];
  assign read_slot = {read1_slot, read0_slot};
  assign read_sub = {read1_sub, read0_sub};
  assign read_valid = {read1_valid, read0_valid};
  assign read_grant = {read1_grant, read0_grant};

  for (genvar r = 0; r < 2; r++) begin : g_read
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        read_match[r][i] = stored[i] && stored_request[i][4 +: SLOT_BITS] == read_slot[r]
                           && stored_request[i][3:0] == read_sub[r];
      end
    end

    assign ahead[r] = read_waited[r] ? ahead_kept[r] : read_match[r];
    assign read_behind[r] = |ahead[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_waited[r] <= 1'b0;
        ahead_kept[r] <= '0;
      end else begin
        read_waited[r] <= read_valid[r] && !read_grant[r];
        ahead_kept[r] <= fields_pop ? {1'b0, ahead[r][DEPTH-1:1]} : ahead[r];
      end
    end
  end

  assign read0_behind = read_behind[0];
  assign read1_behind = read_behind[1];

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
