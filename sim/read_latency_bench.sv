// ----------------------------------------------------------------------
// read_latency_bench.sv
// Locked bench with counts of the read latency checks
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module read_latency_bench;

  euanthe_xbar_tb bench ();

  // ----------------------------------------------------------------------
  // Egress read latency check
  // ----------------------------------------------------------------------
  // Same guard as the check in egress_xbar, evaluated once a cycle
  integer egress_cycles = 0;
  integer egress_held   = 0;
  integer valid_words   = 0;
  integer frame_starts  = 0;

  always @(posedge bench.dut.out_clk_tree) begin
    if (bench.dut.u_egress.rst_n && $past(bench.dut.u_egress.rst_n, 1) && $past(bench.dut.u_egress.rst_n, 2)
        && $past(bench.dut.u_egress.rst_n, 3) && $past(bench.dut.u_egress.rst_n, 4)) begin
      egress_cycles = egress_cycles + 1;
      if (bench.dut.out_valid == $past(bench.dut.slot_valid, 4)
          && bench.dut.out_frame_start == $past(bench.dut.frame_start, 4)) begin
        egress_held = egress_held + 1;
      end
      valid_words = valid_words + $countones(bench.dut.out_valid);
      frame_starts = frame_starts + $countones(bench.dut.out_frame_start);
    end
  end

  // ----------------------------------------------------------------------
  // Read-to-port latency check
  // ----------------------------------------------------------------------
  // Same guard and conditions as the check in euanthe_xbar, slot by slot
  integer word_checked    [32];
  integer word_held       [32];
  integer carried_checked [32];
  integer carried_held    [32];

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic arrived;

    initial begin
      word_checked[slot] = 0;
      word_held[slot] = 0;
      carried_checked[slot] = 0;
      carried_held[slot] = 0;
    end

    always @(posedge bench.dut.out_clk_tree) begin
      if (bench.dut.out_rst_n_sync && $past(bench.dut.out_rst_n_sync, 1) && $past(bench.dut.out_rst_n_sync, 2)
          && $past(bench.dut.out_rst_n_sync, 3) && $past(bench.dut.out_rst_n_sync, 4)
          && $past(bench.dut.out_rst_n_sync, 5)) begin
        arrived = bench.dut.out_valid[slot]
                  && bench.dut.out_data[16*slot +: 16]
                     == 16'($past(bench.dut.lane_word, 2) >> 16*$past(bench.dut.lane_sel[6*slot +: 6], 4));
        if ($past(bench.dut.slot_valid[slot] && !bench.dut.carried_lane[bench.dut.lane_sel[6*slot +: 6]], 4)) begin
          word_checked[slot] = word_checked[slot] + 1;
          if (arrived && $past(bench.dut.bank_read[bench.dut.lane_sel[6*slot+2 +: 4]], 4)) begin
            word_held[slot] = word_held[slot] + 1;
          end
        end
        if ($past(bench.dut.slot_valid[slot] && bench.dut.carried_lane[bench.dut.lane_sel[6*slot +: 6]], 4)) begin
          carried_checked[slot] = carried_checked[slot] + 1;
          if (arrived && |($past(bench.dut.bank_read, 5) & $past(16'd1 << bench.dut.lane_sel[6*slot+2 +: 4], 4))) begin
            carried_held[slot] = carried_held[slot] + 1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Planted miss
  // ----------------------------------------------------------------------
  // With +latency_canary the E3 valids are forced low for one cycle while
  // the first carried word passes, so both latency checks must fail. The
  // run then stops, since the bench only goes on to report the lost words.
  function automatic logic carried_at_e0();
    carried_at_e0 = 1'b0;
    for (int slot = 0; slot < 32; slot++) begin
      if (bench.dut.slot_valid[slot] && bench.dut.carried_lane[bench.dut.lane_sel[6*slot +: 6]]) begin
        carried_at_e0 = 1'b1;
      end
    end
  endfunction

  initial begin
    if ($test$plusargs("latency_canary")) begin
      wait (bench.dut.out_rst_n_sync);
      repeat (8) @(negedge bench.dut.out_clk_tree);
      while (!carried_at_e0()) begin
        @(negedge bench.dut.out_clk_tree);
      end
      repeat (3) @(negedge bench.dut.out_clk_tree);
      $display("LATENCY CANARY planted at %0.3f ns", $realtime);
      force bench.dut.u_egress.valid_e3 = '0;
      @(negedge bench.dut.out_clk_tree);
      release bench.dut.u_egress.valid_e3;
      repeat (8) @(negedge bench.dut.out_clk_tree);
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------------
  final begin
    integer word_total;
    integer word_total_held;
    integer carried_total;
    integer carried_total_held;

    word_total = 0;
    word_total_held = 0;
    carried_total = 0;
    carried_total_held = 0;
    for (int slot = 0; slot < 32; slot++) begin
      word_total = word_total + word_checked[slot];
      word_total_held = word_total_held + word_held[slot];
      carried_total = carried_total + carried_checked[slot];
      carried_total_held = carried_total_held + carried_held[slot];
    end
    $display("LATENCY egress_valid_start checked %0d held %0d valid_words %0d frame_starts %0d",
             egress_cycles, egress_held, valid_words, frame_starts);
    $display("LATENCY word_latency checked %0d held %0d", word_total, word_total_held);
    $display("LATENCY carried_word_latency checked %0d held %0d", carried_total, carried_total_held);
  end

endmodule
