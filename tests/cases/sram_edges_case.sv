// ----------------------------------------------------------------------
// sram_edges_case.sv
// One gated SRAM bank for the SRAM edge check
// ----------------------------------------------------------------------
// scan_clk is the only clock, so that the bench and the chain shift both
// drive the bank through one port.
module sram_edges_case (
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       write_request,
  input  logic       read_request,
  input  logic [0:0] scan_in,
  output logic [0:0] scan_out
);

  logic        write_enable;
  logic        read_enable;
  logic [63:0] read_data;

  always_ff @(posedge scan_clk) begin
    write_enable <= write_request;
    read_enable  <= read_request;
  end

  bank_ram u_bank0 (
    .write_clk     (scan_clk),
    .write_enable  (write_enable),
    .write_address (7'd0),
    .write_data    (64'd0),
    .read_clk      (scan_clk),
    .read_enable   (read_enable),
    .read_address  (7'd0),
    .read_data     (read_data)
  );

  assign scan_out = read_data[0];

endmodule
