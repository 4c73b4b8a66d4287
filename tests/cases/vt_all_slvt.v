// ----------------------------------------------------------------------
// vt_all_slvt.v
// Netlist of SLVT cells only
// ----------------------------------------------------------------------
module vt_all_slvt (input clk, input a, input b, output y);
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL \u_reg[0]$_DFF_P_  (.CLK(clk), .D(n2), .QN(y));
endmodule
