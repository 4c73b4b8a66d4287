// ----------------------------------------------------------------------
// crossing_case.v
// One read pointer bit into its synchronizer
// ----------------------------------------------------------------------
module crossing_case (in_clk, out_clk, pointer_in, pointer_seen);
  input  in_clk;
  input  out_clk;
  input  pointer_in;
  output pointer_seen;

  wire pointer_next;
  wire pointer;
  wire meta;

  // out_clk side
  DFFHQNx1_ASAP7_75t_R \u_scheduler.rd_ptr_next[0]$_DFF_P_  (
    .CLK (out_clk),
    .D   (pointer_in),
    .QN  (pointer_next)
  );

  DFFHQNx1_ASAP7_75t_R \u_scheduler.rd_ptr_gray[0]$_DFF_P_  (
    .CLK (out_clk),
    .D   (pointer_next),
    .QN  (pointer)
  );

  // in_clk synchronizer
  DFFHQNx1_ASAP7_75t_R \u_ingress.g_converter[0].u_read_pointer_sync.g_bit[0].u_sync.meta$_DFF_P_  (
    .CLK (in_clk),
    .D   (pointer),
    .QN  (meta)
  );

  DFFHQNx1_ASAP7_75t_R \u_ingress.g_converter[0].u_read_pointer_sync.g_bit[0].u_sync.q$_DFF_P_  (
    .CLK (in_clk),
    .D   (meta),
    .QN  (pointer_seen)
  );
endmodule
