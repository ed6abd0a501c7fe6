// Memories for the proofs. Each access is recorded (enable, write, address and data), and the
// read data comes from an extra input that the wrappers leave open, so the proof gives both
// copies the same free data. Both copies then read alike as long as their records agree, and
// the records are compared every cycle.

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out,
  input  logic [127:0] read_source
);

  logic         access_record_toggle;
  logic [136:0] access_record;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      access_record_toggle <= !access_record_toggle;
      access_record <= {we_in, addr_in, we_in ? wd_in : 128'd0};
    end
    if (ce_in && !we_in) begin
      rd_out <= read_source;
    end
  end

endmodule

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out,
  input  logic [45:0] read_source
);

  logic        access_record_toggle;
  logic [51:0] access_record;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      access_record_toggle <= !access_record_toggle;
      access_record <= {we_in, addr_in, we_in ? wd_in : 46'd0};
    end
    if (ce_in && !we_in) begin
      rd_out <= read_source;
    end
  end

endmodule

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic [63:0] read_source
);

  logic         access_record_write_toggle;
  logic [134:0] access_record_write;
  logic         access_record_read_toggle;
  logic [6:0]   access_record_read;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      access_record_write_toggle <= !access_record_write_toggle;
      access_record_write <= {waddr_in, wdata_in & wmask_in, wmask_in};
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      access_record_read_toggle <= !access_record_read_toggle;
      access_record_read <= raddr_in;
      rdata_out <= read_source;
    end
  end

endmodule
