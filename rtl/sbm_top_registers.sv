// Top ring node with its configuration and status registers and their crossings. The ring
// enters and leaves the top through registers, with the four bank nodes between.
module sbm_top_registers
  import sbm_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_ring_rst_n,

  // Ring
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       chain_out_valid,
  output logic [7:0] chain_out_data,
  input  logic       chain_in_valid,
  input  logic [7:0] chain_in_data,
  output logic       ring_out_valid_reg,
  output logic [7:0] ring_out_data,

  // Core side
  output logic       hold_counters,
  output logic       keep_open,
  output logic [7:0] reserve1,
  output logic [7:0] reserve2,
  output logic [7:0] reserve3,
  input  logic [7:0] drop_closed,
  input  logic [7:0] drop_plane,
  input  logic [7:0] drop_order,
  input  logic [7:0] error_beats0,
  input  logic [7:0] error_beats1,
  input  logic [8:0] free_count,
  input  logic       core_ready
);

  localparam logic [15:0] TOP_ADDRESSES = 16'h07FF;
  localparam int CONFIG_BITS = 26;
  localparam int STATUS_BITS = 42;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {RESERVE_RESET, RESERVE_RESET, RESERVE_RESET,
                                                     TOP_CONTROL_RESET[1:0]};

  logic                   port_valid;
  logic [7:0]             port_data;
  logic [15:0][7:0]       read_value;
  logic [15:0]            write_strobe;
  logic [7:0]             write_data;
  logic [7:0]             control;
  logic [7:0]             reserve1_ring;
  logic [7:0]             reserve2_ring;
  logic [7:0]             reserve3_ring;
  logic [CONFIG_BITS-1:0] core_config;
  logic [8:0]             error_sum;
  logic [7:0]             error_beats;
  logic [STATUS_BITS-1:0] ring_status;

  // Ring port registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    port_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid_reg <= 1'b0;
    end else begin
      ring_out_valid_reg <= chain_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= chain_in_data;
  end

  // Node
  sbm_ring_node #(
    .USED_ADDRESSES (TOP_ADDRESSES)
  ) u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .node_id      (NODE_TOP),
    .in_valid     (port_valid),
    .in_data      (port_data),
    .out_valid    (chain_out_valid),
    .out_data     (chain_out_data),
    .read_value   (read_value),
    .write_strobe (write_strobe),
    .write_data   (write_data)
  );

  // Configuration registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control <= TOP_CONTROL_RESET;
      reserve1_ring <= RESERVE_RESET;
      reserve2_ring <= RESERVE_RESET;
      reserve3_ring <= RESERVE_RESET;
    end else begin
      if (write_strobe[REG_CONTROL]) begin
        control <= write_data;
      end
      if (write_strobe[TOP_RESERVE1]) begin
        reserve1_ring <= write_data;
      end
      if (write_strobe[TOP_RESERVE2]) begin
        reserve2_ring <= write_data;
      end
      if (write_strobe[TOP_RESERVE3]) begin
        reserve3_ring <= write_data;
      end
    end
  end

  always_comb begin
    read_value = '0;
    read_value[REG_ID] = TOP_ID_VALUE;
    read_value[REG_CONTROL] = control;
    read_value[TOP_RESERVE1] = reserve1_ring;
    read_value[TOP_RESERVE2] = reserve2_ring;
    read_value[TOP_RESERVE3] = reserve3_ring;
    read_value[TOP_DROP_CLOSED] = ring_status[7:0];
    read_value[TOP_DROP_PLANE] = ring_status[15:8];
    read_value[TOP_DROP_ORDER] = ring_status[23:16];
    read_value[TOP_ERROR_BEATS] = ring_status[31:24];
    read_value[TOP_FREE_LOW] = ring_status[39:32];
    read_value[TOP_STATUS] = {6'd0, ring_status[41], ring_status[40]};
  end

  // Configuration crossing
  sbm_ring_to_core #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_crossing (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_value      ({reserve3_ring, reserve2_ring, reserve1_ring, control[1:0]}),
    .clk             (clk),
    .core_ring_rst_n (core_ring_rst_n),
    .core_value      (core_config)
  );

  assign hold_counters = core_config[0];
  assign keep_open = core_config[1];
  assign reserve1 = core_config[9:2];
  assign reserve2 = core_config[17:10];
  assign reserve3 = core_config[25:18];

  // Status crossing. The two ports' error counts add up, stopping at 255.
  assign error_sum = {1'b0, error_beats0} + {1'b0, error_beats1};
  assign error_beats = error_sum[8] ? 8'hFF : error_sum[7:0];

  sbm_core_to_ring #(
    .WIDTH (STATUS_BITS)
  ) u_status_crossing (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_value ({core_ready, free_count, error_beats, drop_order, drop_plane, drop_closed}),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_value (ring_status)
  );

endmodule
