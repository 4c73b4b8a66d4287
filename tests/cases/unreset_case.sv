// ----------------------------------------------------------------------
// unreset_case.sv
// Control output without a reset, for the X check
// ----------------------------------------------------------------------
module unreset_case (
  input  logic       out_clk,
  input  logic       out_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  output logic [3:0] out_valid,
  output logic       ring_out_valid
);

  // out_valid only ever holds its own value, so it stays unknown
  always_ff @(posedge out_clk) begin
    out_valid <= out_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

endmodule
