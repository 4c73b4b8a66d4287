// ----------------------------------------------------------------------
// vt_mixed.v
// Netlist with one SLVT cell in five
// ----------------------------------------------------------------------
module vt_mixed (input clk, input a, input b, output y);
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL u_and (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \u_reg[0]$_DFF_P_  (.CLK(clk), .D(n4), .QN(y));
  fakeregfile_128x64 u_ram (.wclk(clk));
endmodule
