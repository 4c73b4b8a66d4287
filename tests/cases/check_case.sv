// ----------------------------------------------------------------------
// check_case.sv
// Small clocked design for the project's own checks
// ----------------------------------------------------------------------
module check_case (
  input  logic       in_clk,
  input  logic       in_rst_n,
  input  logic       out_clk,
  input  logic       out_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [3:0] in_valid,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] test_pulses,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,
  output logic [3:0] out_valid,
  output logic       ring_out_valid
);

  logic       in_clk_tree;
  logic       out_clk_tree;
  logic       in_rst_n_sync;
  logic       out_rst_n_sync;
  logic       ring_rst_n_sync;
  logic [3:0] in_chain;
  logic [2:0] out_chain;
  logic [1:0] ring_chain;
  logic [3:0] in_stage;

  // Clock controllers
  clock_controller u_in_clock (
    .fast_clk  (in_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulse_two (test_pulses[0]),
    .clk_out   (in_clk_tree)
  );

  clock_controller u_out_clock (
    .fast_clk  (out_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulse_two (test_pulses[1]),
    .clk_out   (out_clk_tree)
  );

  // Reset synchronizers
  reset_sync u_in_reset (
    .clk        (in_clk_tree),
    .rst_n      (in_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (in_rst_n_sync)
  );

  reset_sync u_out_reset (
    .clk        (out_clk_tree),
    .rst_n      (out_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (out_rst_n_sync)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  // Chain 0 on the ingress tree
  for (genvar index = 0; index < 4; index++) begin : g_in
    SDFHx1_ASAP7_75t_R u_flop (
      .CLK (in_clk_tree),
      .D   (in_valid[index] & in_rst_n_sync),
      .SE  (scan_en),
      .SI  (index == 0 ? scan_in[0] : in_chain[index-1]),
      .QN  (in_chain[index])
    );
  end

  assign scan_out[0] = in_chain[3];

  // Chain 1 on the egress tree
  for (genvar index = 0; index < 3; index++) begin : g_out
    SDFHx1_ASAP7_75t_R u_flop (
      .CLK (out_clk_tree),
      .D   (~in_stage[index]),
      .SE  (scan_en),
      .SI  (index == 0 ? scan_in[1] : out_chain[index-1]),
      .QN  (out_chain[index])
    );
  end

  assign scan_out[1] = out_chain[2];

  // Chain 2 on the ring clock, with an inverter at its end
  for (genvar index = 0; index < 2; index++) begin : g_ring
    SDFHx1_ASAP7_75t_R u_flop (
      .CLK (ring_clk),
      .D   (~(ring_in_valid & ring_rst_n_sync)),
      .SE  (scan_en),
      .SI  (index == 0 ? scan_in[2] : ring_chain[index-1]),
      .QN  (ring_chain[index])
    );
  end

  INVx1_ASAP7_75t_R u_ring_out_inverter (
    .A (ring_chain[1]),
    .Y (scan_out[2])
  );

  // Control outputs
  always_ff @(posedge in_clk_tree) begin
    in_stage <= in_rst_n_sync ? ~in_chain : 4'd0;
  end

  always_ff @(posedge out_clk_tree) begin
    if (!out_rst_n_sync) begin
      out_valid <= 4'd0;
    end else begin
      out_valid <= ~out_chain[0] ? in_stage : 4'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ~ring_chain[1];
    end
  end

endmodule
