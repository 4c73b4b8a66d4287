// ----------------------------------------------------------------------
// gray_sync.sv
// Two-flop synchronizer for a Gray-coded bus
// ----------------------------------------------------------------------
module gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The bus is re-timed bit by bit. It stays coherent only because the
  // sender changes at most one bit per cycle of its own clock.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_cell u_sync (
      .clk (clk),
      .d   (d[bit_index]),
      .q   (q[bit_index])
    );
  end

endmodule
