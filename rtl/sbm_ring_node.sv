// Register ring node. Every byte passes through one register stage. On the data byte of a
// packet addressed to this node, a read replaces the byte with the register value and a write
// pulses that address's strobe. Packets to addresses outside USED_ADDRESSES pass unchanged.
module sbm_ring_node #(
  parameter logic [15:0] USED_ADDRESSES
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [2:0]       node_id,

  input  logic             in_valid,
  input  logic [7:0]       in_data,
  output logic             out_valid,
  output logic [7:0]       out_data,

  input  logic [15:0][7:0] read_value,
  output logic [15:0]      write_strobe,
  output logic [7:0]       write_data
);

  logic       data_next;
  logic [7:0] header;
  logic [3:0] address;
  logic       header_write;
  logic       hit;

  assign address = header[3:0];
  assign header_write = header[7];
  assign hit = in_valid && data_next && header[6:4] == node_id && USED_ADDRESSES[address];

  // Packet phase
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_next <= 1'b0;
      header <= 8'h00;
    end else begin
      data_next <= in_valid && !data_next;
      if (in_valid && !data_next) begin
        header <= in_data;
      end
    end
  end

  // Byte stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_data <= 8'h00;
    end else if (hit && !header_write) begin
      out_data <= read_value[address];
    end else begin
      out_data <= in_data;
    end
  end

  // The valid clears as soon as the ring reset asserts, so no byte leaves during reset.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Register writes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_strobe <= '0;
      write_data <= 8'h00;
    end else begin
      write_strobe <= '0;
      if (hit && header_write) begin
        write_strobe[address] <= 1'b1;
        write_data <= in_data;
      end
    end
  end

endmodule
