// Sub-bank arbiter. Each cycle every sub-bank serves at most one access: the older stream's
// read, then the younger stream's read, then the read of an XOR, then a write or an XOR
// write-back. The write-queue head and the write-back also wait on the XOR pipeline, so that
// writes to one beat take effect in order and the one write-back register never overflows.
// Sub-banks are one-hot throughout, and the row selects come from the requests, not from the
// grants, to keep the path to the SRAM pins short.
module sbm_bank_arbiter
  import sbm_pkg::*;
(
  input  logic                 read0_valid,
  input  logic [3:0]           read0_sub,
  input  logic                 read0_older,
  input  logic                 read1_valid,
  input  logic [3:0]           read1_sub,
  input  logic                 read1_older,

  input  logic                 queue_valid,
  input  logic                 queue_xor,
  input  logic [SLOT_BITS-1:0] queue_slot,
  input  logic [3:0]           queue_sub,

  input  logic                 xor_reading,
  input  logic                 writeback_valid,
  input  logic [SLOT_BITS-1:0] writeback_slot,
  input  logic [3:0]           writeback_sub,

  output logic                 read0_grant,
  output logic                 read1_grant,
  output logic                 queue_grant,
  output logic                 write_grant,
  output logic                 xor_grant,
  output logic                 writeback_grant,
  output logic                 same_beat,

  // Per sub-bank: access, write, row select (read 0, read 1, write-queue head, write-back)
  output logic [3:0]           access,
  output logic [3:0]           write,
  output logic [3:0][3:0]      row_select,

  output logic                 conflict
);

  logic [3:0] read0_wants;
  logic [3:0] read1_wants;
  logic [3:0] read_busy;
  logic [3:0] writeback_wants;
  logic       read1_first;
  logic       read_clash;
  logic       queue_free;
  logic       writeback_free;
  logic       writeback_here;
  logic       xor_ready;

  // Stream reads
  assign read0_wants = {4{read0_valid}} & read0_sub;
  assign read1_wants = {4{read1_valid}} & read1_sub;
  assign read_busy = read0_wants | read1_wants;
  assign read1_first = read1_older && !read0_older;
  assign read_clash = |(read0_wants & read1_wants);
  assign read0_grant = read0_valid && !(read_clash && read1_first);
  assign read1_grant = read1_valid && !(read_clash && !read1_first);

  // XOR read, plain write and write-back
  // An XOR may start while a write-back is pending only when that write-back is of the same
  // beat, whose value it then takes by forwarding, or leaves for another sub-bank this cycle.
  assign writeback_wants = {4{writeback_valid}} & writeback_sub;
  assign queue_free = !(|(read_busy & queue_sub));
  assign writeback_free = !(|(read_busy & writeback_sub));
  assign writeback_here = |(writeback_wants & queue_sub);
  assign same_beat = writeback_here && writeback_slot == queue_slot;
  assign xor_ready = queue_valid && queue_xor && !xor_reading && queue_free;

  assign xor_grant = xor_ready && (!writeback_valid || same_beat || (!writeback_here && writeback_free));
  assign write_grant = queue_valid && !queue_xor && queue_free && !xor_reading && !writeback_valid;
  assign queue_grant = xor_grant || write_grant;
  assign writeback_grant = writeback_valid && writeback_free && !(xor_ready && same_beat);

  // Sub-bank controls
  // Where the write-queue head and the write-back meet at one sub-bank, the head goes only
  // for the same beat, so the write-back's row is right for both.
  always_comb begin
    for (int s = 0; s < SUB_BANKS; s++) begin
      access[s] = read_busy[s] || (queue_grant && queue_sub[s]) || (writeback_grant && writeback_sub[s]);
      write[s] = (write_grant && queue_sub[s]) || (writeback_grant && writeback_sub[s]);
      row_select[s][0] = read0_wants[s] && !(read1_wants[s] && read1_first);
      row_select[s][1] = read1_wants[s] && !row_select[s][0];
      row_select[s][2] = !read_busy[s] && !writeback_wants[s];
      row_select[s][3] = !read_busy[s] && writeback_wants[s];
    end
  end

  // A request that lost its sub-bank to another access
  assign conflict = (read0_valid && !read0_grant)
                    || (read1_valid && !read1_grant)
                    || (queue_valid && !queue_grant && |(access & queue_sub))
                    || (writeback_valid && !writeback_grant && |(access & writeback_sub));

endmodule
