// ----------------------------------------------------------------------
// clock_mux.sv
// Two-input clock multiplexer
// ----------------------------------------------------------------------
module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? scan_clk : func_clk;

endmodule
