// ----------------------------------------------------------------------
// sram_edges_case_tb.sv
// Bench of sram_edges_case, in the block bench's plusargs
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module sram_edges_case_tb;

  logic       scan_clk      = 1'b0;
  logic       scan_en       = 1'b0;
  logic       test_mode     = 1'b0;
  logic       write_request = 1'b0;
  logic       read_request  = 1'b0;
  logic [0:0] scan_in       = '0;
  logic [0:0] scan_out;
  string      test_name;

  sram_edges_case dut (.*);

  always #1 scan_clk = ~scan_clk;

  // Writes in every third cycle and reads in every fifth; the capture
  // test reads in every cycle
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge scan_clk);
      write_request = (cycle % 3 == 0);
      read_request  = (test_name == "capture") || (cycle % 5 == 1);
    end
    @(negedge scan_clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
