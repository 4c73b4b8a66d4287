// ----------------------------------------------------------------------
// sram_edges_case.v
// Gate-level form of sram_edges_case, with its enables on a chain
// ----------------------------------------------------------------------
module sram_edges_case (scan_clk, scan_en, test_mode, write_request, read_request, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input test_mode;
  input write_request;
  input read_request;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire write_enable_n;
  wire write_enable;
  wire read_enable_n;
  wire read_enable;
  wire gated_write_clk;
  wire gated_read_clk;
  wire [63:0] read_data;

  SDFHx1_ASAP7_75t_R u_write_enable_reg (.CLK(scan_clk), .D(write_request), .SE(scan_en),
    .SI(scan_in[0]), .QN(write_enable_n));
  INVx1_ASAP7_75t_R u_write_enable_inv (.A(write_enable_n), .Y(write_enable));
  SDFHx1_ASAP7_75t_R u_read_enable_reg (.CLK(scan_clk), .D(read_request), .SE(scan_en),
    .SI(write_enable_n), .QN(read_enable_n));
  INVx1_ASAP7_75t_R u_read_enable_inv (.A(read_enable_n), .Y(read_enable));

  ICGx8DC_ASAP7_75t_R \u_bank0.u_wclk_gate  (.CLK(scan_clk), .ENA(write_enable), .SE(1'b0),
    .GCLK(gated_write_clk));
  ICGx8DC_ASAP7_75t_R \u_bank0.u_rclk_gate  (.CLK(scan_clk), .ENA(read_enable), .SE(1'b0),
    .GCLK(gated_read_clk));
  fakeregfile_128x64 \u_bank0.u_ram  (.wclk(gated_write_clk), .rclk(gated_read_clk),
    .wen_in(write_enable), .ren_in(read_enable), .waddr_in(7'd0), .raddr_in(7'd0),
    .wdata_in(64'd0), .wmask_in({64{1'b1}}), .rdata_out(read_data));

  assign scan_out[0] = read_enable_n;
endmodule
