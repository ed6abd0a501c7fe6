// The reference unit keeps each slot's count, link and stage in two 128x64 register files, even
// slots in one and odd slots in the other, one slot per row. Walks from the queue run one slot per
// cycle: a slot's row is read at edge t, its link addresses the next read at t + 1 and its new
// count is written at t + 1 under a mask. Stream link reads take a register file ahead of the walk.
// The unit runs on its own gated clock, which its clock enable keeps open while any of its inputs
// or stages holds work.
module sbm_reference_unit
  import sbm_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      sweep_valid,
  input  logic [6:0]                                sweep_row,

  // Stream link reads: 0 ingress, 1 egress 0, 2 egress 1
  input  logic [2:0]                                link_valid,
  input  logic [2:0][SLOT_BITS-1:0]                 link_slot,
  output logic [2:0]                                link_grant,
  output logic [2:0]                                link_done,
  output logic [2:0][SLOT_BITS-1:0]                 link_next,

  // Oldest queued walk
  input  logic                                      walk_valid,
  input  logic                                      walk_alloc,
  input  logic                                      walk_update,
  input  logic                                      walk_decrement,
  input  logic                                      walk_command,
  input  logic [SLOT_BITS-1:0]                      walk_head,
  input  logic [STAGE_BITS-1:0]                     walk_stage,
  output logic                                      walk_pop,

  // Slots of an allocation, in chain order
  input  logic [SLOTS_PER_PLANE-1:0][SLOT_BITS-1:0] alloc_slots,

  // Count fell to zero
  output logic                                      freed_valid,
  output logic [SLOT_BITS-1:0]                      freed_slot,
  output logic [STAGE_BITS-1:0]                     freed_stage,

  // Command walk finished, and the count that a count walk read
  output logic                                      walk_done,
  output logic [COUNT_BITS-1:0]                     walk_count,

  output logic                                      clock_enable
);

  localparam int FIELD_BITS = 16;
  localparam int LINK_LSB = COUNT_BITS;
  localparam int STAGE_LSB = COUNT_BITS + SLOT_BITS;
  localparam logic [FIELD_BITS-1:0] COUNT_MASK = FIELD_BITS'((1 << COUNT_BITS) - 1);
  localparam logic [FIELD_BITS-1:0] ROW_MASK = '1;

  // Register file ports
  logic [1:0]                       rf_read;
  logic [1:0][6:0]                  rf_read_row;
  logic [1:0]                       rf_write;
  logic [1:0][6:0]                  rf_write_row;
  logic [1:0][FIELD_BITS-1:0]       rf_write_fields;
  logic [1:0][FIELD_BITS-1:0]       rf_write_fields_mask;
  logic [1:0][63:0]                 rf_read_data;

  // Forwarding of the row written at the edge of the read
  logic [1:0][FIELD_BITS-1:0]       written_fields;
  logic [1:0][FIELD_BITS-1:0]       written_mask;
  logic [1:0]                       forward;
  logic [1:0][FIELD_BITS-1:0]       row_view;

  // Stream arbitration
  logic [1:0][2:0]                  stream_request;
  logic [1:0][2:0]                  stream_grant;
  logic [1:0]                       stream_busy;
  logic [1:0][6:0]                  stream_row;
  logic [2:0]                       link_parity;

  // Walk issue stage
  logic                             active;
  logic                             op_alloc;
  logic                             op_update;
  logic                             op_decrement;
  logic                             op_command;
  logic [STAGE_BITS-1:0]            op_stage;
  logic [3:0]                       op_index;
  logic [SLOT_BITS-1:0]             next_slot;
  logic                             follow;
  logic [SLOT_BITS-1:0]             current_slot;
  logic                             walk_read;
  logic                             issue;
  logic                             last_op;

  // Allocation slots padded to a power of two
  logic [15:0][SLOT_BITS-1:0]       alloc_table;
  logic [15:0][SLOT_BITS-1:0]       alloc_successor;

  // Walk update stage
  logic                             update_valid;
  logic                             update_alloc;
  logic                             update_write;
  logic                             update_decrement;
  logic                             update_command;
  logic                             update_last;
  logic [SLOT_BITS-1:0]             update_slot;
  logic [SLOT_BITS-1:0]             update_link;
  logic [STAGE_BITS-1:0]            update_stage;
  logic [COUNT_BITS-1:0]            count_in;
  logic [COUNT_BITS-1:0]            count_out;
  logic                             update_writes;
  logic [FIELD_BITS-1:0]            update_fields;
  logic [FIELD_BITS-1:0]            update_mask;

  // Forwarded view of each register file's output
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      row_view[p] = rf_read_data[p][FIELD_BITS-1:0];
      if (forward[p]) begin
        row_view[p] = (row_view[p] & ~written_mask[p]) | (written_fields[p] & written_mask[p]);
      end
    end
  end

  // Streams first, in port order, but in a cycle that follows an ingress link read the ingress
  // gives way: to a walk read (walk turn) and to an egress stream's link read of the same file.
  // Stored beats 0 in every cycle thus leave the walk every other cycle, and an egress stream waits
  // one cycle at most for the ingress. The egress streams read a link once every 16 beats and keep
  // their place ahead of the walk.
  logic       walk_turn;
  logic [1:0] ingress_yield;

  assign walk_turn = active & ~op_alloc & link_done[0];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ingress_yield[p] = link_done[0] & ((link_valid[1] & (link_slot[1][0] == p[0]))
                                         | (link_valid[2] & (link_slot[2][0] == p[0])));
      for (int i = 0; i < 3; i++) begin
        stream_request[p][i] = link_valid[i] & (link_slot[i][0] == p[0])
                               & ~(i == 0 && (walk_turn || ingress_yield[p]));
      end
      stream_grant[p][0] = stream_request[p][0];
      stream_grant[p][1] = stream_request[p][1] & ~stream_request[p][0];
      stream_grant[p][2] = stream_request[p][2] & ~stream_request[p][1] & ~stream_request[p][0];
      stream_busy[p] = |stream_request[p];
      stream_row[p] = link_slot[2][SLOT_BITS-1:1];
      if (stream_request[p][0]) begin
        stream_row[p] = link_slot[0][SLOT_BITS-1:1];
      end else if (stream_request[p][1]) begin
        stream_row[p] = link_slot[1][SLOT_BITS-1:1];
      end
    end
  end

  assign link_grant = stream_grant[0] | stream_grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_done <= '0;
    end else begin
      link_done <= link_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (link_grant[i]) begin
        link_parity[i] <= link_slot[i][0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      link_next[i] = row_view[link_parity[i]][LINK_LSB +: SLOT_BITS];
    end
  end

  // Issue: the link just read addresses the next slot of the chain
  assign current_slot = follow ? row_view[update_slot[0]][LINK_LSB +: SLOT_BITS] : next_slot;
  assign walk_read = active & ~op_alloc & ~stream_busy[current_slot[0]];
  assign issue = active & (op_alloc | walk_read);
  assign last_op = (op_alloc | op_update) ? (op_index == 4'd8) : 1'b1;
  assign walk_pop = walk_valid & (~active | (issue & last_op));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      follow <= 1'b0;
    end else if (walk_pop) begin
      active <= 1'b1;
      follow <= 1'b0;
    end else if (issue) begin
      active <= ~last_op;
      follow <= ~op_alloc & ~last_op;
    end else begin
      follow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_pop) begin
      op_alloc <= walk_alloc;
      op_update <= walk_update;
      op_decrement <= walk_decrement;
      op_command <= walk_command;
      op_stage <= walk_stage;
      op_index <= '0;
      next_slot <= walk_head;
    end else if (issue) begin
      op_index <= op_index + 4'd1;
    end else if (active) begin
      next_slot <= current_slot;
    end
  end

  always_comb begin
    alloc_table = '0;
    alloc_successor = '0;
    for (int k = 0; k < SLOTS_PER_PLANE; k++) begin
      alloc_table[k] = alloc_slots[k];
    end
    for (int k = 0; k < SLOTS_PER_PLANE - 1; k++) begin
      alloc_successor[k] = alloc_slots[k + 1];
    end
  end

  // Update: read at the issue edge, write one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      update_alloc <= op_alloc;
      update_write <= op_alloc | op_update;
      update_decrement <= op_decrement;
      update_command <= op_command;
      update_last <= last_op;
      update_stage <= op_stage;
      update_slot <= op_alloc ? alloc_table[op_index] : current_slot;
      update_link <= alloc_successor[op_index];
    end
  end

  assign count_in = row_view[update_slot[0]][COUNT_BITS-1:0];
  assign count_out = update_decrement ? count_in - 1'b1 : count_in + 1'b1;
  assign update_writes = update_valid & update_write;

  always_comb begin
    if (update_alloc) begin
      update_fields = {update_stage, update_link, COUNT_BITS'(1)};
      update_mask = ROW_MASK;
    end else begin
      update_fields = {{(FIELD_BITS - COUNT_BITS){1'b0}}, count_out};
      update_mask = COUNT_MASK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      freed_valid <= update_valid & ~update_alloc & update_write & update_decrement
                     & (count_in == COUNT_BITS'(1));
      walk_done <= update_valid & update_last & update_command;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      freed_slot <= update_slot;
      freed_stage <= row_view[update_slot[0]][STAGE_LSB +: STAGE_BITS];
      walk_count <= count_in;
    end
  end

  // Register file ports
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rf_read[p] = stream_busy[p] | (walk_read & (current_slot[0] == p[0]));
      rf_read_row[p] = stream_busy[p] ? stream_row[p] : current_slot[SLOT_BITS-1:1];
      rf_write[p] = sweep_valid | (update_writes & (update_slot[0] == p[0]));
      rf_write_row[p] = sweep_valid ? sweep_row : update_slot[SLOT_BITS-1:1];
      rf_write_fields[p] = sweep_valid ? '0 : update_fields;
      rf_write_fields_mask[p] = sweep_valid ? ROW_MASK : update_mask;
    end
  end

  // The register file returns the old row when one row is read and written at one edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        forward[p] <= rf_read[p] & rf_write[p] & (rf_read_row[p] == rf_write_row[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rf_write[p]) begin
        written_fields[p] <= rf_write_fields[p];
        written_mask[p] <= rf_write_fields_mask[p];
      end
    end
  end

  // Sweep also clears the unused upper bits of every row
  for (genvar p = 0; p < 2; p++) begin : g_file
    sbm_regfile_128x64 u_file (
      .clk           (clk),
      .write         (rf_write[p]),
      .write_address (rf_write_row[p]),
      .write_data    ({48'd0, rf_write_fields[p]}),
      .write_mask    ({{48{sweep_valid}}, rf_write_fields_mask[p]}),
      .read          (rf_read[p]),
      .read_address  (rf_read_row[p]),
      .read_data     (rf_read_data[p])
    );
  end

  // Clock gating. The pulses to the free-running units need the edge that clears them.
  assign clock_enable = walk_valid || |link_valid || sweep_valid || active || update_valid
                        || |link_done || freed_valid || walk_done;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && update_valid && update_write && !update_alloc) begin
      assert (!(update_decrement && count_in == '0)) else $error("count of slot %0d below zero", update_slot);
      assert (!(!update_decrement && count_in == '1)) else $error("count of slot %0d above %0d", update_slot, COUNT_MAX);
    end
  end
`endif

endmodule
