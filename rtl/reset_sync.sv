// ----------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_first;
  logic stage_second;

  // Asserted at once, released after two clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // In test mode the tester drives the reset directly, so the pin bypasses
  // the pair and the domain reset stays controllable during capture.
  assign rst_n_sync = test_mode ? rst_n : stage_second;

endmodule
