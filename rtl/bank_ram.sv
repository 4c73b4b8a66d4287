// ----------------------------------------------------------------------
// bank_ram.sv
// Wrapper of one two-clock 128x64 SRAM bank with access-gated clocks
// ----------------------------------------------------------------------

module bank_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  // Access-gated clocks
  // The macro draws its clock energy on every edge of wclk and rclk,
  // whether or not the port is enabled. Each clock therefore passes the
  // gate only in a cycle that writes or reads: the gate latches the same
  // registered enable that the macro samples as wen_in or ren_in on that
  // edge, so the macro sees an edge exactly where it acts. The enables
  // come from reset registers. The test enable is tied low: the macros
  // stay outside the scan chains, and their clocks follow the access
  // enables in shift and capture as well. The gate is sized for the
  // macro's 25 fF clock pin (specification, section "SRAM clocking").
  ICGx8DC_ASAP7_75t_R u_wclk_gate (
    .CLK  (write_clk),
    .ENA  (write_enable),
    .SE   (1'b0),
    .GCLK (gated_write_clk)
  );

  ICGx8DC_ASAP7_75t_R u_rclk_gate (
    .CLK  (read_clk),
    .ENA  (read_enable),
    .SE   (1'b0),
    .GCLK (gated_read_clk)
  );

  // Only whole words are written, so the bit mask is tied high.
  fakeregfile_128x64 u_ram (
    .wclk      (gated_write_clk),
    .rclk      (gated_read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
