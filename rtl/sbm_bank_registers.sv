// Ring node of the bank with its CONTROL register and access counters. CONTROL crosses to the
// core and the four counters cross back as one 32-bit status word. The core side runs on the
// free clock, so configuration and counts move while the bank is gated.
module sbm_bank_registers
  import sbm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [1:0] bank_id,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // Accesses this cycle
  input  logic [1:0] read_events,
  input  logic       write_event,
  input  logic       xor_event,
  input  logic       conflict_event,

  output logic       keep_open
);

  localparam logic [15:0] BANK_ADDRESSES = 16'h003F;

  logic [1:0]        ring_bank_id;
  logic [2:0]        node_id;
  logic [15:0][7:0]  read_value;
  logic [15:0]       write_strobe;
  logic [7:0]        write_data;
  logic [7:0]        control;
  logic [31:0]       ring_status;
  logic              core_ring_rst_n;
  logic [2:0]        core_control;
  logic              count_enable;
  logic              count_clear;
  logic              counters_clear;
  logic [1:0]        reads_pending;
  logic              write_pending;
  logic              xor_pending;
  logic              conflict_pending;
  logic [7:0]        reads;
  logic [7:0]        writes;
  logic [7:0]        xors;
  logic [7:0]        conflicts;

  // Ring node
  always_ff @(posedge ring_clk) begin
    ring_bank_id <= bank_id;
  end

  assign node_id = 3'd1 + {1'b0, ring_bank_id};

  sbm_ring_node #(
    .USED_ADDRESSES (BANK_ADDRESSES)
  ) u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .node_id      (node_id),
    .in_valid     (ring_in_valid),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_data     (ring_out_data),
    .read_value   (read_value),
    .write_strobe (write_strobe),
    .write_data   (write_data)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control <= BANK_CONTROL_RESET;
    end else if (write_strobe[REG_CONTROL]) begin
      control <= write_data;
    end
  end

  always_comb begin
    read_value = '0;
    read_value[REG_ID] = BANK_ID_BASE | {6'd0, ring_bank_id};
    read_value[REG_CONTROL] = control;
    read_value[BANK_READS] = ring_status[7:0];
    read_value[BANK_WRITES] = ring_status[15:8];
    read_value[BANK_XORS] = ring_status[23:16];
    read_value[BANK_CONFLICTS] = ring_status[31:24];
  end

  // Crossings
  sbm_reset_sync u_ring_reset_sync (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (core_ring_rst_n)
  );

  sbm_ring_to_core #(
    .WIDTH       (3),
    .RESET_VALUE (BANK_CONTROL_RESET[2:0])
  ) u_control_crossing (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_value      (control[2:0]),
    .clk             (clk),
    .core_ring_rst_n (core_ring_rst_n),
    .core_value      (core_control)
  );

  sbm_core_to_ring #(
    .WIDTH (32)
  ) u_status_crossing (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_value ({conflicts, xors, writes, reads}),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_value (ring_status)
  );

  assign keep_open = core_control[1];
  assign count_enable = core_control[0] && !core_control[2];
  assign count_clear = core_control[2];

  // Counters
  always_ff @(posedge clk) begin
    counters_clear <= !rst_n || count_clear;
    if (!rst_n || !count_enable) begin
      reads_pending <= '0;
      write_pending <= 1'b0;
      xor_pending <= 1'b0;
      conflict_pending <= 1'b0;
    end else begin
      reads_pending <= read_events;
      write_pending <= write_event;
      xor_pending <= xor_event;
      conflict_pending <= conflict_event;
    end
  end

  always_ff @(posedge clk) begin
    if (counters_clear) begin
      reads <= '0;
      writes <= '0;
      xors <= '0;
      conflicts <= '0;
    end else begin
      reads <= reads + 8'(reads_pending);
      writes <= writes + 8'(write_pending);
      xors <= xors + 8'(xor_pending);
      conflicts <= conflicts + 8'(conflict_pending);
    end
  end

endmodule
