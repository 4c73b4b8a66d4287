// ----------------------------------------------------------------------
// clock_controller.sv
// Fast clock gate, capture pulse counter and scan mux
// ----------------------------------------------------------------------
module clock_controller (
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
  logic       gate_enable;
  logic       gated_clk;
  logic       scan_select;

  // Scan enable crossing
  sync_cell u_scan_en_sync (
    .clk (fast_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // Capture pulse counter
  // The domain reset clears the count and the enable, so the gate stays
  // closed from the rise of test_mode until the first capture. The reset
  // is synchronous to fast_clk and needs the fast clock running.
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

  // Fast leg gate
  assign gate_enable = ~test_mode | capture_enable;

  clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // Clock select
  // The select comes straight from the ports, with no flop on scan_clk, so
  // the tester can leave shift while scan_clk is held low. Both mux inputs
  // are low at every switch because the gate is closed while scan_en is high
  // and the tester holds scan_clk low around each scan_en edge. test_mode
  // must change only while scan_en is low, so that it reaches the fast leg
  // through the gate latch and never switches the mux itself.
  assign scan_select = test_mode & scan_en;

  clock_mux u_mux (
    .func_clk (gated_clk),
    .scan_clk (scan_clk),
    .select   (scan_select),
    .clk_out  (clk_out)
  );

endmodule
