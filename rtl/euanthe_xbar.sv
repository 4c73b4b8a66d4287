// ----------------------------------------------------------------------
// euanthe_xbar.sv
// Converter-sample crossbar router top level
// ----------------------------------------------------------------------
module euanthe_xbar #(
  parameter int CONVERTERS = 8
) (
  input  logic         in_clk,
  input  logic         in_rst_n,
  input  logic [511:0] in_data,
  input  logic [3:0]   in_valid,
  input  logic [3:0]   in_frame_start,
  input  logic [3:0]   in_emb_start,

  input  logic         out_clk,
  input  logic         out_rst_n,
  output logic [511:0] out_data,
  output logic [31:0]  out_valid,
  output logic [3:0]   out_frame_start,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   test_pulses,
  // Scan chains are stitched in layout, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int BANKS = 2 * CONVERTERS;
  localparam int LANES = 8 * CONVERTERS;

  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------
  logic in_clk_tree;
  logic out_clk_tree;
  logic in_rst_n_sync;
  logic out_rst_n_sync;
  logic ring_rst_n_sync;
  logic in_ring_rst_n_sync;

  clock_controller u_in_clock (
    .fast_clk  (in_clk),
    .rst_n     (in_rst_n_sync),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulse_two (test_pulses[0]),
    .clk_out   (in_clk_tree)
  );

  clock_controller u_out_clock (
    .fast_clk  (out_clk),
    .rst_n     (out_rst_n_sync),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulse_two (test_pulses[1]),
    .clk_out   (out_clk_tree)
  );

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

  // The ring reset in in_clk clears the overflow requests, which the
  // ingress reset leaves standing (specification, section 3.2)
  reset_sync u_in_ring_reset (
    .clk        (in_clk_tree),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (in_ring_rst_n_sync)
  );

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------
  logic [4*32*32-1:0]      in_map;
  logic [4*32*32-1:0]      out_map;
  logic [3:0]              in_port_enable;
  logic [4*5-1:0]          in_frame_len;
  logic [3:0]              out_port_enable;
  logic [4*5-1:0]          out_frame_len;
  logic [4*10-1:0]         out_release;
  logic [CONVERTERS-1:0]   conv_enable;
  logic [2*CONVERTERS-1:0] conv_in_port;
  logic [2*CONVERTERS-1:0] conv_out_port;
  logic [CONVERTERS-1:0]   overflow_request;
  logic [CONVERTERS-1:0]   overflow_ack;
  logic [3:0]              map_illegal;

  ring_node #(
    .CONVERTERS (CONVERTERS)
  ) u_ring (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n_sync),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .in_map           (in_map),
    .out_map          (out_map),
    .in_port_enable   (in_port_enable),
    .in_frame_len     (in_frame_len),
    .out_port_enable  (out_port_enable),
    .out_frame_len    (out_frame_len),
    .out_release      (out_release),
    .conv_enable      (conv_enable),
    .conv_in_port     (conv_in_port),
    .conv_out_port    (conv_out_port),
    .overflow_request (overflow_request),
    .overflow_ack     (overflow_ack),
    .map_illegal      (map_illegal)
  );

  // ----------------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------------
  logic [BANKS-1:0]        bank_wen;
  logic [7*BANKS-1:0]      bank_waddr;
  logic [64*BANKS-1:0]     bank_wdata;
  logic [8*CONVERTERS-1:0] wr_ptr_gray;
  logic [CONVERTERS-1:0]   in_flush_req;
  logic [8*CONVERTERS-1:0] rd_ptr_gray;
  logic [CONVERTERS-1:0]   out_flush_need;
  logic [CONVERTERS-1:0]   out_flush_ack;

  ingress_xbar #(
    .CONVERTERS (CONVERTERS)
  ) u_ingress (
    .in_clk           (in_clk_tree),
    .in_rst_n         (in_rst_n_sync),
    .in_ring_rst_n    (in_ring_rst_n_sync),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_frame_start   (in_frame_start),
    .in_emb_start     (in_emb_start),
    .in_map           (in_map),
    .in_port_enable   (in_port_enable),
    .in_frame_len     (in_frame_len),
    .out_port_enable  (out_port_enable),
    .conv_enable      (conv_enable),
    .conv_in_port     (conv_in_port),
    .conv_out_port    (conv_out_port),
    .bank_wen         (bank_wen),
    .bank_waddr       (bank_waddr),
    .bank_wdata       (bank_wdata),
    .wr_ptr_gray      (wr_ptr_gray),
    .in_flush_req     (in_flush_req),
    .rd_ptr_gray      (rd_ptr_gray),
    .out_flush_need   (out_flush_need),
    .out_flush_ack    (out_flush_ack),
    .overflow_request (overflow_request),
    .overflow_ack     (overflow_ack)
  );

  // ----------------------------------------------------------------------
  // Bank pairs
  // ----------------------------------------------------------------------
  logic [BANKS-1:0]    bank_ren;
  logic [7*BANKS-1:0]  bank_raddr;
  logic [LANES-1:0]    lane_carry;
  logic [16*LANES-1:0] lanes;

  for (genvar converter = 0; converter < CONVERTERS; converter++) begin : g_bank
    bank_pair u_bank (
      .in_clk     (in_clk_tree),
      .out_clk    (out_clk_tree),
      .bank_wen   (bank_wen[2*converter +: 2]),
      .bank_waddr (bank_waddr[14*converter +: 14]),
      .bank_wdata (bank_wdata[128*converter +: 128]),
      .bank_ren   (bank_ren[2*converter +: 2]),
      .bank_raddr (bank_raddr[14*converter +: 14]),
      .bank_carry (lane_carry[8*converter +: 8]),
      .bank_rdata (lanes[128*converter +: 128])
    );
  end

  // ----------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------
  logic [191:0] lane_sel;
  logic [31:0]  slot_valid;
  logic [3:0]   frame_start;

  frame_scheduler #(
    .CONVERTERS (CONVERTERS)
  ) u_scheduler (
    .clk             (out_clk_tree),
    .rst_n           (out_rst_n_sync),
    .out_map         (out_map),
    .in_port_enable  (in_port_enable),
    .out_port_enable (out_port_enable),
    .out_frame_len   (out_frame_len),
    .out_release     (out_release),
    .conv_enable     (conv_enable),
    .conv_in_port    (conv_in_port),
    .conv_out_port   (conv_out_port),
    .wr_ptr_gray     (wr_ptr_gray),
    .in_flush_req    (in_flush_req),
    .rd_ptr_gray     (rd_ptr_gray),
    .out_flush_need  (out_flush_need),
    .out_flush_ack   (out_flush_ack),
    .bank_ren        (bank_ren),
    .bank_raddr      (bank_raddr),
    .lane_carry      (lane_carry),
    .lane_sel        (lane_sel),
    .slot_valid      (slot_valid),
    .frame_start     (frame_start),
    .map_illegal     (map_illegal)
  );

  egress_xbar #(
    .CONVERTERS (CONVERTERS)
  ) u_egress (
    .clk             (out_clk_tree),
    .rst_n           (out_rst_n_sync),
    .lanes           (lanes),
    .lane_sel        (lane_sel),
    .slot_valid      (slot_valid),
    .frame_start     (frame_start),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_frame_start (out_frame_start)
  );

  // ----------------------------------------------------------------------
  // Read-to-port latency check
  // ----------------------------------------------------------------------
  // A valid slot reaches the port register four cycles after the read of
  // its bank at E0, with the word that its lane held at E2. A lane taken
  // from a carry register was read one cycle before the slot plan, five
  // cycles before the port register.
  logic [15:0]   bank_read;
  logic [63:0]   carried_lane;
  logic [1023:0] lane_word;

  assign bank_read = 16'(bank_ren);
  assign carried_lane = 64'(lane_carry);
  assign lane_word = 1024'(lanes);

  for (genvar slot = 0; slot < 32; slot++) begin : g_latency_check
    always_ff @(posedge out_clk_tree) begin
      if (out_rst_n_sync && $past(out_rst_n_sync, 1) && $past(out_rst_n_sync, 2) && $past(out_rst_n_sync, 3)
          && $past(out_rst_n_sync, 4) && $past(out_rst_n_sync, 5)) begin
        if ($past(slot_valid[slot] && !carried_lane[lane_sel[6*slot +: 6]], 4)) begin
          word_latency: assert (out_valid[slot]
                                && out_data[16*slot +: 16] == 16'($past(lane_word, 2) >> 16*$past(lane_sel[6*slot +: 6], 4))
                                && $past(bank_read[lane_sel[6*slot+2 +: 4]], 4));
        end
        if ($past(slot_valid[slot] && carried_lane[lane_sel[6*slot +: 6]], 4)) begin
          carried_word_latency: assert (out_valid[slot]
                                        && out_data[16*slot +: 16] == 16'($past(lane_word, 2) >> 16*$past(lane_sel[6*slot +: 6], 4))
                                        && |($past(bank_read, 5) & $past(16'd1 << lane_sel[6*slot+2 +: 4], 4)));
        end
      end
    end
  end

endmodule
