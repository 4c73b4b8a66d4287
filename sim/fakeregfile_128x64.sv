// ----------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the 128x64 two-clock SRAM
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // A read of the word being written at the same instant returns the old
  // word, as nonblocking updates on both clocks land after the read.
  //
  // The macro's timing view gives rdata_out an arc from every rising rclk
  // edge, read or not, and no view says what the pins show after an edge
  // without a read. The model therefore turns out a new word at each such
  // edge, so that logic relying on held read data fails in simulation. The
  // word is rotated and one bit inverted instead of drawn at random, so
  // that two-state and four-state simulators see the same values.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {~rdata_out[0], rdata_out[63:1]};
    end
  end

endmodule
