module sub (a, y);
  input a;
  output y;
endmodule
module top (clk,
    scan_in,
    scan_out);
  input clk;
  input [1:0] scan_in;
  output [1:0] scan_out;
  assign scan_out = scan_in;
endmodule
