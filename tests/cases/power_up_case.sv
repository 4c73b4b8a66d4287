// ----------------------------------------------------------------------
// power_up_case.sv
// Clock controllers with a reset, for the power-up check
// ----------------------------------------------------------------------
module reset_clock_controller (
  input  logic fast_clk,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic pulse_two,
  output logic clk_out
);

  logic       scan_en_sync;
  logic [1:0] pulse_count;
  logic       capture_enable;
  logic       gated_clk;

  sync_cell u_scan_en_sync (
    .clk (fast_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // Capture pulse counter
  always_ff @(posedge fast_clk) begin
    if (!rst_n) begin
      pulse_count <= 2'd0;
      capture_enable <= 1'b0;
    end else if (scan_en_sync) begin
      pulse_count <= pulse_two ? 2'd2 : 2'd1;
      capture_enable <= 1'b0;
    end else if (pulse_count != 2'd0) begin
      pulse_count <= pulse_count - 2'd1;
      capture_enable <= 1'b1;
    end else begin
      capture_enable <= 1'b0;
    end
  end

  // Gate and clock select
  clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (~test_mode | capture_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  clock_mux u_mux (
    .func_clk (gated_clk),
    .scan_clk (scan_clk),
    .select   (test_mode & scan_en),
    .clk_out  (clk_out)
  );

endmodule

module power_up_case (
  input  logic       in_clk,
  input  logic       in_rst_n,
  input  logic       out_clk,
  input  logic       out_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [1:0] in_valid,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] test_pulses,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  output logic       ring_out_valid
);

  logic       in_clk_tree;
  logic       out_clk_tree;
  logic       in_rst_n_sync;
  logic       out_rst_n_sync;
  logic       ring_rst_n_sync;
  logic [1:0] in_chain;
  logic [1:0] out_chain;

  // Clock controllers
  reset_clock_controller u_in_clock (
    .fast_clk  (in_clk),
    .rst_n     (in_rst_n_sync),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulse_two (test_pulses[0]),
    .clk_out   (in_clk_tree)
  );

  reset_clock_controller u_out_clock (
    .fast_clk  (out_clk),
    .rst_n     (out_rst_n_sync),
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

  // One short chain on each fast tree
  for (genvar index = 0; index < 2; index++) begin : g_in
    SDFHx1_ASAP7_75t_R u_flop (
      .CLK (in_clk_tree),
      .D   (in_valid[index] & in_rst_n_sync),
      .SE  (scan_en),
      .SI  (index == 0 ? scan_in[0] : in_chain[0]),
      .QN  (in_chain[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_out
    SDFHx1_ASAP7_75t_R u_flop (
      .CLK (out_clk_tree),
      .D   (~in_chain[index] & out_rst_n_sync),
      .SE  (scan_en),
      .SI  (index == 0 ? scan_in[1] : out_chain[0]),
      .QN  (out_chain[index])
    );
  end

  assign scan_out = {out_chain[1], in_chain[1]};

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_rst_n_sync;
  end

endmodule
