// ----------------------------------------------------------------------
// euanthe_xbar_tb.sv
// Self-checking top-level testbench of the router
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module euanthe_xbar_tb;

  // ====================================================================
  // Device under test
  // ====================================================================
  logic         in_clk;
  logic         in_rst_n;
  logic [511:0] in_data;
  logic [3:0]   in_valid;
  logic [3:0]   in_frame_start;
  logic [3:0]   in_emb_start;
  logic         out_clk;
  logic         out_rst_n;
  logic [511:0] out_data;
  logic [31:0]  out_valid;
  logic [3:0]   out_frame_start;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   test_pulses;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  euanthe_xbar dut (
    .in_clk          (in_clk),
    .in_rst_n        (in_rst_n),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_frame_start  (in_frame_start),
    .in_emb_start    (in_emb_start),
    .out_clk         (out_clk),
    .out_rst_n       (out_rst_n),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_frame_start (out_frame_start),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_pulses     (test_pulses),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Run control
  // ====================================================================
  localparam real OUT_PERIOD  = 0.640;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  RELEASE     = 32;

  // Release depths per egress port, port 3 starting a frame as soon as it is covered
  localparam int  PORT_RELEASE [4] = '{48, 16, 40, 0};

  string test_name;
  real   in_period;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    #60000;
    fail("watchdog expired");
    $finish;
  end

  // ====================================================================
  // Clocks
  // ====================================================================
  initial begin
    in_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", in_period))
      in_period = 0.666;
    forever #(in_period / 2.0) in_clk = ~in_clk;
  end

  initial begin
    out_clk = 1'b0;
    #0.1;
    forever #(OUT_PERIOD / 2.0) out_clk = ~out_clk;
  end

  // The tester may hold ring_clk low, as it does while the fast domains shift
  bit ring_hold = 1'b0;

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0);
      if (!(ring_hold && !ring_clk))
        ring_clk = ~ring_clk;
    end
  end

  // ====================================================================
  // Configuration image
  // ====================================================================
  localparam logic [11:0] IN_MAP_BASE   = 12'h000;
  localparam logic [11:0] OUT_MAP_BASE  = 12'h080;
  localparam logic [11:0] IN_PORT_BASE  = 12'h100;
  localparam logic [11:0] OUT_PORT_BASE = 12'h104;
  localparam logic [11:0] CONV_BASE     = 12'h108;
  localparam logic [11:0] STATUS_WORD   = 12'h110;
  localparam logic [11:0] SCRATCH_ROW   = 12'h0ff;
  localparam logic [11:0] EARLY_ROW     = 12'h09e;
  localparam logic [11:0] FIRST_ROW     = 12'h09f;

  logic [31:0] in_map  [4][32];
  logic [31:0] out_map [4][32];
  int          in_length     [4];
  int          out_length    [4];
  int          out_release   [4];
  bit          in_enable     [4];
  bit          out_enable    [4];
  int          emb_frames    [4];
  bit          conv_enable   [8];
  int          conv_in_port  [8];
  int          conv_out_port [8];

  function automatic logic [31:0] in_port_word(int p);
    return {19'd0, 5'(in_length[p] - 1), 7'd0, in_enable[p]};
  endfunction

  function automatic logic [31:0] out_port_word(int q);
    return {6'd0, 10'(out_release[q]), 3'd0, 5'(out_length[q] - 1), 7'd0, out_enable[q]};
  endfunction

  function automatic logic [31:0] conv_word(int c);
    return {22'd0, 2'(conv_out_port[c]), 2'd0, 2'(conv_in_port[c]), 3'd0, conv_enable[c]};
  endfunction

  // Converter-major frame of count converters with S samples each. The
  // frame repeats until it fills whole rows, so M=2 S=17 takes 17 rows.
  function automatic void lay_out(bit egress, int port, int count, int members [8], int samples);
    int total;
    int rows;
    total = count * samples;
    rows = total;
    while (rows % 8 != 0)
      rows += total;
    rows /= 8;
    for (int row = 0; row < 32; row++) begin
      if (egress)
        out_map[port][row] = '0;
      else
        in_map[port][row] = '0;
    end
    for (int k = 0; k < rows * 8; k++) begin
      int converter;
      converter = members[(k % total) / samples];
      if (egress)
        out_map[port][k / 8][4 * (k % 8) +: 4] = {1'b1, 3'(converter)};
      else
        in_map[port][k / 8][4 * (k % 8) +: 4] = {1'b1, 3'(converter)};
    end
    if (egress)
      out_length[port] = rows;
    else begin
      in_length[port] = rows;
      emb_frames[port] = (rows >= 16) ? 1 : 16 / rows;
    end
  endfunction

  function automatic void lay_pair(bit egress, int port, int first, int second, int samples);
    lay_out(egress, port, 2, '{first, second, 0, 0, 0, 0, 0, 0}, samples);
  endfunction

  // Nine egress rows with 35 samples of each converter, the halves of
  // each row swapping owners. An odd count per frame walks every slot
  // over all eight lanes of both converters.
  function automatic void lay_split(int port, int first, int second);
    for (int row = 0; row < 32; row++)
      out_map[port][row] = '0;
    for (int row = 0; row < 8; row++)
      for (int s = 0; s < 8; s++)
        out_map[port][row][4 * s +: 4] = {1'b1, 3'(((s < 4) == (row % 2 == 0)) ? first : second)};
    for (int s = 0; s < 6; s++)
      out_map[port][8][4 * s +: 4] = {1'b1, 3'((s < 3) ? first : second)};
    out_length[port] = 9;
  endfunction

  // Ingress port p carries converters 2p and 2p+1 and egress port q
  // carries first[q] and second[q], in the split layout if out_samples is 0
  function automatic void setup_pairs(int in_samples, int out_samples, int first [4], int second [4]);
    for (int p = 0; p < 4; p++) begin
      conv_enable[2 * p]      = 1'b1;
      conv_enable[2 * p + 1]  = 1'b1;
      conv_in_port[2 * p]     = p;
      conv_in_port[2 * p + 1] = p;
      lay_pair(1'b0, p, 2 * p, 2 * p + 1, in_samples);
      in_enable[p] = 1'b1;
    end
    for (int q = 0; q < 4; q++) begin
      conv_out_port[first[q]]  = q;
      conv_out_port[second[q]] = q;
      if (out_samples == 0)
        lay_split(q, first[q], second[q]);
      else
        lay_pair(1'b1, q, first[q], second[q], out_samples);
      out_enable[q]  = 1'b1;
      out_release[q] = PORT_RELEASE[q];
    end
  endfunction

  // Rotation k of the split layout: over k = 0 to 3 every egress port
  // carries every converter, each group drawing from two ingress ports
  function automatic void setup_rotated(int in_samples, int k);
    int first [4];
    int second [4];
    for (int q = 0; q < 4; q++) begin
      first[q]  = (q + k) % 4;
      second[q] = 4 + (q + k + 1) % 4;
    end
    setup_pairs(in_samples, 0, first, second);
  endfunction

  // One map row from eight converter numbers, -1 leaving the slot invalid
  function automatic logic [31:0] map_row(int entries [8]);
    logic [31:0] row;
    row = '0;
    for (int s = 0; s < 8; s++)
      if (entries[s] >= 0)
        row[4 * s +: 4] = {1'b1, 3'(entries[s])};
    return row;
  endfunction

  function automatic int frame_samples(int c);
    int q;
    int count;
    q = conv_out_port[c];
    count = 0;
    for (int row = 0; row < out_length[q]; row++)
      for (int s = 0; s < 8; s++)
        if (out_map[q][row][4 * s + 3] && out_map[q][row][4 * s +: 3] == 3'(c))
          count++;
    return count;
  endfunction

  // ====================================================================
  // Register ring driver and monitor
  // ====================================================================
  logic [31:0] ring_queue [$];
  logic [31:0] ring_received [int];
  int          ring_cycle         = 0;
  int          ring_sent          = 0;
  int          ring_reset_left    = 3;
  int          ring_release_cycle = 0;
  bit          ring_check         = 1'b0;
  bit          ring_in_sampled    = 1'b0;
  bit          ring_reset_sampled = 1'b0;
  bit          ring_collect       = 1'b0;
  logic [31:0] ring_output [$];
  int          ring_output_cycle [$];

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_in_sampled    = ring_in_valid;
    ring_reset_sampled = ring_rst_n;
    if (ring_reset_left > 0) begin
      ring_rst_n <= 1'b0;
      ring_reset_left--;
    end else begin
      if (!ring_rst_n)
        ring_release_cycle = ring_cycle;
      ring_rst_n <= 1'b1;
    end
    if (ring_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_queue.pop_front();
      ring_sent++;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check && ring_out_valid) begin
      if (!ring_reset_sampled)
        fail("ring_out_valid set during ring reset");
      else if (!ring_in_sampled)
        fail("ring output flit without an input flit one cycle before");
      ring_received[ring_cycle] = ring_out_data;
      if (ring_collect) begin
        ring_output.push_back(ring_out_data);
        ring_output_cycle.push_back(ring_cycle);
      end
    end
  end

  // Returns the ring cycle whose output carries the answer to the header
  task automatic ring_packet(logic [31:0] header, logic [31:0] data, output int header_cycle);
    int target;
    @(negedge ring_clk);
    ring_received.delete();
    ring_queue.push_back(header);
    ring_queue.push_back(data);
    target = ring_sent + 2;
    while (ring_sent < target)
      @(negedge ring_clk);
    header_cycle = ring_cycle;
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] value);
    int header_cycle;
    ring_packet({2'b00, 6'd0, 12'd0, address}, value, header_cycle);
  endtask

  task automatic ring_read(logic [11:0] address, output logic [31:0] value);
    int header_cycle;
    ring_packet({2'b01, 6'd0, 12'd0, address}, $urandom, header_cycle);
    repeat (2) @(negedge ring_clk);
    value = 32'hdead_beef;
    if (!ring_received.exists(header_cycle))
      fail($sformatf("no response header for read of 0x%03x", address));
    else if (ring_received[header_cycle] != {2'b10, 6'd0, 12'd0, address})
      fail($sformatf("response header 0x%08x for read of 0x%03x", ring_received[header_cycle], address));
    if (!ring_received.exists(header_cycle + 1))
      fail($sformatf("no response data for read of 0x%03x", address));
    else
      value = ring_received[header_cycle + 1];
  endtask

  task automatic ring_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                     address, value, expected, mask));
  endtask

  // A packet not for this node must leave one cycle later, header rewritten as given
  task automatic ring_forward(logic [31:0] header, logic [31:0] data, logic [31:0] expected_header);
    int header_cycle;
    ring_packet(header, data, header_cycle);
    repeat (2) @(negedge ring_clk);
    if (!ring_received.exists(header_cycle) || ring_received[header_cycle] != expected_header)
      fail($sformatf("header 0x%08x not forwarded as 0x%08x", header, expected_header));
    if (!ring_received.exists(header_cycle + 1) || ring_received[header_cycle + 1] != data)
      fail($sformatf("data flit of header 0x%08x not forwarded unchanged", header));
  endtask

  task automatic check_status(logic [7:0] overflow, logic [7:0] overflow_mask,
                              logic [3:0] illegal, logic [3:0] illegal_mask);
    ring_expect(STATUS_WORD, {12'd0, illegal, 8'd0, overflow},
                {12'd0, illegal_mask, 8'd0, overflow_mask});
  endtask

  // Back-to-back packets, every request for this node, so each answer is
  // a response header carrying the address and then the data flit
  task automatic ring_stream(logic [31:0] flits [$], logic [31:0] answers [$], string label);
    ring_output.delete();
    ring_output_cycle.delete();
    @(negedge ring_clk);
    ring_collect = 1'b1;
    foreach (flits[k])
      ring_queue.push_back(flits[k]);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    ring_cycles(3);
    ring_collect = 1'b0;
    if (ring_output.size() != answers.size()) begin
      fail($sformatf("%s: %0d output flits for %0d input flits", label, ring_output.size(), answers.size()));
      return;
    end
    foreach (answers[k])
      if (ring_output[k] != answers[k])
        fail($sformatf("%s: flit %0d reads 0x%08x, expected 0x%08x", label, k, ring_output[k], answers[k]));
  endtask

  function automatic logic [31:0] row_pattern(int row, bit inverted);
    logic [7:0] index;
    index = 8'(row);
    return {index, ~index, 8'(row * 37 + 11), index ^ 8'hc3} ^ {32{inverted}};
  endfunction

  task automatic map_rows_write(bit inverted);
    logic [31:0] flits [$];
    logic [31:0] answers [$];
    for (int row = 0; row < 256; row++) begin
      flits.push_back({2'b00, 6'd0, 12'd0, 12'(row)});
      flits.push_back(row_pattern(row, inverted));
      answers.push_back({2'b10, 6'd0, 12'd0, 12'(row)});
      answers.push_back(row_pattern(row, inverted));
    end
    ring_stream(flits, answers, "map write");
  endtask

  task automatic map_rows_check(bit inverted, string label);
    logic [31:0] flits [$];
    logic [31:0] answers [$];
    for (int row = 0; row < 256; row++) begin
      flits.push_back({2'b01, 6'd0, 12'd0, 12'(row)});
      flits.push_back(32'h0f0f_0000 | 32'(row));
      answers.push_back({2'b10, 6'd0, 12'd0, 12'(row)});
      answers.push_back(row_pattern(row, inverted));
    end
    ring_stream(flits, answers, label);
  endtask

  // ====================================================================
  // Ingress traffic
  // ====================================================================
  // A sample carries its converter and the low 13 bits of its sequence
  // number. The converter field is XORed with bits 5:3 of the number, so
  // the top three bits of a lane take both values for every converter.
  function automatic logic [15:0] sample_word(int c, int number);
    return {3'(c) ^ 3'(number >> 3), 13'(number)};
  endfunction

  function automatic logic [2:0] word_converter(logic [15:0] word);
    return word[15:13] ^ word[5:3];
  endfunction

  int emb_index    [8][8192];
  int emb_sequence [8][8192];
  int sent         [8];
  int emb_count    [4];
  int in_phase     [4];
  int in_frames    [4];
  bit feed         [4];
  bit stop_request [4];
  bit force_frame  [4];
  bit marker_noise   = 1'b0;
  int in_cycle       = 0;
  int in_reset_left  = 8;
  int release_left   = 0;
  bit window_open    = 1'b0;
  int window_cycles  = 0;
  int window_low     [8];
  int window_high    [8];
  int mark           [8];

  always @(posedge in_clk) begin
    logic [511:0] data;
    logic [3:0]   valid;
    logic [3:0]   frame_start;
    logic [3:0]   emb_start;
    bit           release_now;
    in_cycle++;
    release_now = 1'b0;

    // reset pin
    if (in_reset_left > 0) begin
      in_rst_n <= 1'b0;
      in_reset_left--;
    end else begin
      if (!in_rst_n)
        release_now = 1'b1;
      in_rst_n <= 1'b1;
    end

    // The cycle after a reset carries a marker that must be ignored
    if (release_now)
      for (int p = 0; p < 4; p++)
        force_frame[p] = 1'b1;

    // ports
    valid       = '0;
    frame_start = '0;
    emb_start   = '0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++)
        data[128 * p + 16 * s +: 16] = 16'($urandom);
      if (feed[p] && stop_request[p] && in_phase[p] == 0) begin
        feed[p]         = 1'b0;
        stop_request[p] = 1'b0;
      end
      if (feed[p]) begin
        if (force_frame[p]) begin
          in_phase[p]    = 0;
          in_frames[p]   = 0;
          force_frame[p] = 1'b0;
        end
        valid[p]       = 1'b1;
        frame_start[p] = (in_phase[p] == 0);
        emb_start[p]   = (in_phase[p] == 0) && (in_frames[p] % emb_frames[p] == 0);
        if (emb_start[p]) begin
          for (int c = 0; c < 8; c++) begin
            if (conv_in_port[c] == p) begin
              emb_index[c][sent[c] % 8192]    = emb_count[p];
              emb_sequence[c][sent[c] % 8192] = sent[c];
            end
          end
          emb_count[p]++;
        end
        for (int s = 0; s < 8; s++) begin
          logic [3:0] entry;
          int         c;
          entry = in_map[p][in_phase[p]][4 * s +: 4];
          c = int'(entry[2:0]);
          if (entry[3] && conv_in_port[c] == p) begin
            data[128 * p + 16 * s +: 16] = sample_word(c, sent[c]);
            sent[c]++;
          end
        end
        in_phase[p]++;
        if (in_phase[p] == in_length[p]) begin
          in_phase[p] = 0;
          in_frames[p]++;
        end
      end else if (marker_noise) begin
        frame_start[p] = 1'b1;
        emb_start[p]   = 1'b1;
      end
    end

    // Every converter is in REQ for the first cycles after the release,
    // so no restart may use a marker sent in them
    if (release_now)
      release_left = 4;
    if (release_left > 0) begin
      release_left--;
      for (int c = 0; c < 8; c++)
        if (mark[c] < emb_count[conv_in_port[c]])
          mark[c] = emb_count[conv_in_port[c]];
    end

    if (window_open && valid == 4'hf)
      window_cycles++;

    in_data        <= data;
    in_valid       <= valid;
    in_frame_start <= frame_start;
    in_emb_start   <= emb_start;
  end

  // ====================================================================
  // Egress checker
  // ====================================================================
  int  out_cycle          = 0;
  int  out_reset_left     = 8;
  bit  out_reset_sampled  = 1'b0;
  bit  out_check          = 1'b0;
  bit  quiet           [4];
  bit  abandon_allowed [4];
  bit  abandon_sticky  [4];
  bit  running         [4];
  bit  abandoned       [4];
  int  out_phase       [4];
  int  frames_seen     [4];
  bit  started         [8];
  bit  resync_allowed  [8];
  bit  resync_sticky   [8];
  int  expected        [8];
  int  restart_count   [8];
  int  restart_base    [8];
  int  restart_emb     [8];
  int  since_restart   [8];
  int  delivered       [8];
  int  delivered_window[8];
  int  first_sequence  [8];
  int  restart_sequence[8];

  always @(posedge out_clk) begin
    out_cycle++;
    out_reset_sampled = out_rst_n;
    if (out_reset_left > 0) begin
      out_rst_n <= 1'b0;
      out_reset_left--;
    end else
      out_rst_n <= 1'b1;
  end

  // A jump in sequence is taken only as a restart at a marker sent after the flush cause
  function automatic void accept_sample(int c, logic [12:0] value);
    int head;
    head = emb_index[c][value];
    if (started[c] && value == 13'(expected[c])) begin
      expected[c]++;
    end else if ((!started[c] || resync_allowed[c]) && head >= 0 && head >= mark[c]) begin
      expected[c]      = emb_sequence[c][value] + 1;
      restart_sequence[c] = emb_sequence[c][value];
      started[c]       = 1'b1;
      restart_count[c]++;
      restart_emb[c]   = head;
      since_restart[c] = 0;
      if (resync_sticky[c])
        mark[c] = head + 1;
      else
        resync_allowed[c] = 1'b0;
    end else begin
      fail($sformatf("converter %0d sample %0d out of order, %0d expected%s", c, value,
                     expected[c] % 8192, started[c] ? "" : " (not started)"));
      return;
    end
    delivered[c]++;
    since_restart[c]++;
    if (expected[c] - 1 >= window_low[c] && expected[c] - 1 < window_high[c])
      delivered_window[c]++;
    if (first_sequence[c] < 0)
      first_sequence[c] = expected[c] - 1;
  endfunction

  function automatic void check_port(int q);
    logic [7:0] valid_row;
    logic [7:0] expected_row;
    bit         start;
    valid_row = out_valid[8 * q +: 8];
    start     = out_frame_start[q];

    // reset acts on the next edge
    if (!out_reset_sampled) begin
      if (valid_row != 0 || start)
        fail($sformatf("egress port %0d transfers during out reset", q));
      running[q] = 1'b0;
      return;
    end

    // frame structure
    if (start) begin
      if (quiet[q]) begin
        fail($sformatf("frame start on idle egress port %0d", q));
      end else begin
        if (running[q] && !abandoned[q])
          fail($sformatf("frame start inside a running frame on egress port %0d (phase %0d)", q, out_phase[q]));
        running[q]   = 1'b1;
        abandoned[q] = 1'b0;
        out_phase[q] = 0;
        frames_seen[q]++;
        for (int c = 0; c < 8; c++)
          if (conv_out_port[c] == q)
            first_sequence[c] = -1;
      end
    end else if (running[q]) begin
      out_phase[q]++;
    end

    expected_row = '0;
    if (running[q] && !abandoned[q])
      for (int s = 0; s < 8; s++)
        expected_row[s] = out_map[q][out_phase[q]][4 * s + 3];
    if (valid_row != expected_row) begin
      if (running[q] && !abandoned[q] && valid_row == 0 && abandon_allowed[q])
        abandoned[q] = 1'b1;
      else
        fail($sformatf("egress port %0d valid %b, expected %b (phase %0d%s)", q, valid_row,
                       expected_row, out_phase[q], running[q] ? "" : ", no frame"));
    end

    // samples
    for (int s = 0; s < 8; s++) begin
      logic [15:0] word;
      logic [3:0]  entry;
      word  = out_data[128 * q + 16 * s +: 16];
      entry = running[q] ? out_map[q][out_phase[q]][4 * s +: 4] : 4'd0;
      if (valid_row[s] && expected_row[s]) begin
        if (word_converter(word) != entry[2:0])
          fail($sformatf("egress port %0d slot %0d carries converter %0d, map names %0d", q, s,
                         word_converter(word), entry[2:0]));
        else
          accept_sample(int'(entry[2:0]), word[12:0]);
      end else if (!valid_row[s] && word != 0) begin
        fail($sformatf("egress port %0d slot %0d invalid with data 0x%04x", q, s, word));
      end
    end

    // Converters of one group carry the same frame since their common marker
    if (running[q] && out_phase[q] == out_length[q] - 1) begin
      if (!abandoned[q]) begin
        for (int c = 0; c < 8; c++) begin
          for (int d = c + 1; d < 8; d++) begin
            if (conv_out_port[c] == q && conv_out_port[d] == q && first_sequence[c] >= 0 &&
                first_sequence[d] >= 0) begin
              int offset_c;
              int offset_d;
              offset_c = first_sequence[c] - restart_sequence[c];
              offset_d = first_sequence[d] - restart_sequence[d];
              if (offset_c * frame_samples(d) != offset_d * frame_samples(c))
                fail($sformatf("egress port %0d frame starts converter %0d at %0d and %0d at %0d after the marker",
                               q, c, offset_c, d, offset_d));
            end
          end
        end
      end
      running[q] = 1'b0;
    end
  endfunction

  // While the fast trees are stopped for capture, a port is checked only
  // in the cycles in which its outputs move, and each move is counted
  bit           capture_watch = 1'b0;
  int           port_moves [4] = '{0, 0, 0, 0};
  logic [136:0] port_last  [4];

  always @(negedge out_clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [136:0] port_now;
      port_now = {out_frame_start[q], out_valid[8 * q +: 8], out_data[128 * q +: 128]};
      if (out_check && (!capture_watch || port_now !== port_last[q])) begin
        check_port(q);
        port_moves[q]++;
      end
      port_last[q] = port_now;
    end
  end

  // ====================================================================
  // Sequence tasks
  // ====================================================================
  task automatic in_cycles(int count);
    repeat (count) @(negedge in_clk);
  endtask

  task automatic out_cycles(int count);
    repeat (count) @(negedge out_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic void expect_flush(logic [7:0] group);
    for (int c = 0; c < 8; c++) begin
      if (group[c]) begin
        resync_allowed[c] = 1'b1;
        mark[c]           = emb_count[conv_in_port[c]];
        restart_base[c]   = restart_count[c];
        abandon_allowed[conv_out_port[c]] = 1'b1;
      end
    end
  endfunction

  task automatic wait_recovery(logic [7:0] group, string label);
    int waited;
    bit done;
    waited = 0;
    done   = 1'b0;
    while (!done) begin
      @(negedge in_clk);
      done = 1'b1;
      for (int c = 0; c < 8; c++)
        if (group[c] && (restart_count[c] <= restart_base[c] || since_restart[c] < 64))
          done = 1'b0;
      waited++;
      if (waited > 6000) begin
        for (int c = 0; c < 8; c++)
          if (group[c] && (restart_count[c] <= restart_base[c] || since_restart[c] < 64))
            fail($sformatf("%s: converter %0d did not restart (%0d restarts, %0d samples since)",
                           label, c, restart_count[c] - restart_base[c], since_restart[c]));
        return;
      end
    end
    for (int c = 0; c < 8; c++)
      for (int d = c + 1; d < 8; d++)
        if (group[c] && group[d] && conv_out_port[c] == conv_out_port[d] && restart_emb[c] != restart_emb[d])
          fail($sformatf("%s: converters %0d and %0d restarted at markers %0d and %0d", label, c, d,
                         restart_emb[c], restart_emb[d]));
    for (int c = 0; c < 8; c++) begin
      if (group[c]) begin
        resync_allowed[c] = resync_sticky[c];
        abandon_allowed[conv_out_port[c]] = abandon_sticky[conv_out_port[c]];
      end
    end
    $display("%s: recovered after %0d in_clk cycles", label, waited);
  endtask

  task automatic write_maps();
    for (int p = 0; p < 4; p++)
      if (in_enable[p])
        for (int row = 0; row < in_length[p]; row++)
          ring_write(12'(IN_MAP_BASE + 32 * p + row), in_map[p][row]);
    for (int q = 0; q < 4; q++)
      if (out_enable[q])
        for (int row = 0; row < out_length[q]; row++)
          ring_write(12'(OUT_MAP_BASE + 32 * q + row), out_map[q][row]);
  endtask

  // Egress ports go last, so that their map check sees active converters
  task automatic write_enables(bit [3:0] never_valid);
    for (int p = 0; p < 4; p++)
      ring_write(12'(IN_PORT_BASE + p), in_port_word(p));
    for (int c = 0; c < 8; c++)
      ring_write(12'(CONV_BASE + c), conv_word(c));
    for (int q = 0; q < 4; q++) begin
      quiet[q] = !out_enable[q] || never_valid[q];
      ring_write(12'(OUT_PORT_BASE + q), out_port_word(q));
    end
  endtask

  task automatic bring_up(logic [7:0] group, bit [3:0] never_valid);
    write_maps();
    write_enables(never_valid);
    wait_recovery(group, "bring-up");
  endtask

  task automatic start_feed();
    @(negedge in_clk);
    for (int p = 0; p < 4; p++)
      feed[p] = in_enable[p];
  endtask

  task automatic open_window();
    @(negedge in_clk);
    for (int c = 0; c < 8; c++) begin
      window_low[c]  = sent[c];
      window_high[c] = 32'h7fff_ffff;
    end
    window_cycles = 0;
    window_open   = 1'b1;
  endtask

  task automatic close_window();
    @(negedge in_clk);
    for (int c = 0; c < 8; c++)
      window_high[c] = sent[c];
    window_open = 1'b0;
  endtask

  // Stop at a frame boundary, so that both converters of a port have
  // received the same count, and let the FIFOs run down to the release depth
  task automatic drain(logic [7:0] group);
    @(negedge in_clk);
    for (int p = 0; p < 4; p++)
      stop_request[p] = feed[p];
    while (feed[0] || feed[1] || feed[2] || feed[3])
      @(negedge in_clk);
    in_cycles(400);
    for (int c = 0; c < 8; c++) begin
      if (group[c]) begin
        int backlog;
        int limit;
        backlog = sent[c] - expected[c];
        limit   = out_release[conv_out_port[c]] + frame_samples(c) + 7;
        if (!started[c])
          fail($sformatf("converter %0d delivered nothing", c));
        else if (backlog < out_release[conv_out_port[c]] || backlog > limit)
          fail($sformatf("converter %0d holds %0d samples after the drain, %0d to %0d expected",
                         c, backlog, out_release[conv_out_port[c]], limit));
      end
    end
  endtask

  task automatic in_reset_pulse(int cycles);
    @(negedge in_clk);
    in_reset_left = cycles;
  endtask

  task automatic out_reset_pulse(int cycles);
    @(negedge out_clk);
    out_reset_left = cycles;
  endtask

  // ====================================================================
  // Runs
  // ====================================================================
  task automatic run_workload();
    int          total;
    real         figure;

    // Egress port q carries converters q-1 and q+3 (mod 4), from ingress ports two apart
    setup_pairs(4, 4, '{3, 0, 1, 2}, '{7, 4, 5, 6});
    start_feed();
    bring_up(8'hff, 4'b0000);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);

    // register access
    ring_expect(12'(IN_MAP_BASE + 32 * 1), in_map[1][0], 32'hffff_ffff);
    ring_expect(12'(OUT_MAP_BASE + 32 * 3), out_map[3][0], 32'hffff_ffff);
    ring_expect(12'(IN_PORT_BASE + 2), in_port_word(2), 32'hffff_ffff);
    ring_expect(12'(OUT_PORT_BASE + 1), out_port_word(1), 32'hffff_ffff);
    ring_expect(12'(CONV_BASE + 5), conv_word(5), 32'hffff_ffff);
    ring_expect(12'h1ff, 32'h0, 32'hffff_ffff);
    ring_write(12'h1ff, 32'hffff_ffff);
    ring_expect(12'h1ff, 32'h0, 32'hffff_ffff);
    ring_write(12'h120, 32'hffff_ffff);
    ring_expect(12'h120, 32'h0, 32'hffff_ffff);

    // back-to-back packets on one register
    ring_stream('{{2'b00, 6'd0, 12'd0, SCRATCH_ROW}, 32'h1111_0001,
                  {2'b01, 6'd0, 12'd0, SCRATCH_ROW}, 32'h0,
                  {2'b00, 6'd0, 12'd0, SCRATCH_ROW}, 32'h2222_0002,
                  {2'b00, 6'd0, 12'd0, SCRATCH_ROW}, 32'h3333_0003,
                  {2'b01, 6'd0, 12'd0, SCRATCH_ROW}, 32'h0},
                '{{2'b10, 6'd0, 12'd0, SCRATCH_ROW}, 32'h1111_0001,
                  {2'b10, 6'd0, 12'd0, SCRATCH_ROW}, 32'h1111_0001,
                  {2'b10, 6'd0, 12'd0, SCRATCH_ROW}, 32'h2222_0002,
                  {2'b10, 6'd0, 12'd0, SCRATCH_ROW}, 32'h3333_0003,
                  {2'b10, 6'd0, 12'd0, SCRATCH_ROW}, 32'h3333_0003},
                "register order");

    // forwarding
    ring_forward({2'b01, 6'd1, 12'd0, STATUS_WORD}, 32'h1234_5678, {2'b01, 6'd0, 12'd0, STATUS_WORD});
    ring_forward({2'b00, 6'd3, 12'd0, CONV_BASE}, 32'h0, {2'b00, 6'd2, 12'd0, CONV_BASE});
    ring_forward({2'b10, 6'd0, 12'd0, CONV_BASE}, 32'h0, {2'b10, 6'd0, 12'd0, CONV_BASE});
    ring_forward({2'b11, 6'd0, 12'd0, CONV_BASE}, 32'h0, {2'b11, 6'd0, 12'd0, CONV_BASE});
    ring_expect(12'(CONV_BASE), conv_word(0), 32'hffff_ffff);

    // sustained window
    open_window();
    in_cycles(2000);
    close_window();
    in_cycles(64);
    drain(8'hff);

    total = 0;
    for (int c = 0; c < 8; c++) begin
      total += delivered_window[c];
      if (delivered_window[c] != window_high[c] - window_low[c])
        fail($sformatf("converter %0d delivered %0d of %0d samples sent in the window", c,
                       delivered_window[c], window_high[c] - window_low[c]));
    end
    figure = real'(total) / (real'(window_cycles) * 8.0);
    $display("FIGURE samples_per_cycle_per_channel %0.3f", figure);
    if (window_cycles == 0 || figure < 4.0)
      fail($sformatf("throughput %0.3f samples per cycle per channel, 4.0 required", figure));
    check_status(8'h00, 8'hff, 4'h0, 4'hf);

    // Each group waits for its late member
    start_feed();
    in_cycles(200);
    pause_ports(4'b0011, 48);
    pause_ports(4'b1100, 48);
    in_cycles(300);
    drain(8'hff);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  // in_valid low for some cycles on the given ports, phase held. Markers
  // without in_valid are driven meanwhile and must be ignored.
  task automatic pause_ports(logic [3:0] ports, int cycles);
    @(negedge in_clk);
    marker_noise = 1'b1;
    for (int p = 0; p < 4; p++)
      if (ports[p])
        feed[p] = 1'b0;
    in_cycles(cycles);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        feed[p] = in_enable[p];
    marker_noise = 1'b0;
  endtask

  task automatic run_format();
    start_feed();
    bring_up(8'hff, 4'b0000);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
    in_cycles(600);
    drain(8'hff);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  // A port that keeps pace holds each backlog within a frame or two. An
  // idle cycle per frame at 4 % egress margin grows it by about a quarter
  // sample per ingress cycle, which this bound catches within 300 cycles.
  task automatic check_pace(logic [7:0] group, int cycles, string label);
    int start_backlog [8];
    @(negedge in_clk);
    for (int c = 0; c < 8; c++)
      start_backlog[c] = sent[c] - expected[c];
    in_cycles(cycles);
    for (int c = 0; c < 8; c++) begin
      if (group[c]) begin
        int growth;
        growth = sent[c] - expected[c] - start_backlog[c];
        $display("%s: converter %0d backlog %0d to %0d over %0d in_clk cycles", label, c, start_backlog[c],
                 sent[c] - expected[c], cycles);
        if (growth > 2 * frame_samples(c) + 16)
          fail($sformatf("%s: converter %0d backlog grew by %0d samples in %0d cycles", label, c,
                         growth, cycles));
      end
    end
  endtask

  // Ports 2 and 3 carry maps in which one converter needs three frames in
  // one egress cycle. Their converters arrive at two samples per ingress
  // cycle, so that port 3 (M=4 S=10) runs at the 4 % egress margin.
  task automatic run_three_frames();
    expect_flush(8'hff);
    for (int q = 0; q < 4; q++) begin
      out_enable[q] = 1'b0;
      ring_write(12'(OUT_PORT_BASE + q), out_port_word(q));
    end
    in_cycles(150);
    for (int q = 0; q < 4; q++)
      quiet[q] = 1'b1;
    for (int p = 1; p < 4; p++) begin
      in_enable[p] = 1'b0;
      ring_write(12'(IN_PORT_BASE + p), in_port_word(p));
    end
    in_cycles(50);

    // ingress: two samples per cycle on ports 1 to 3
    for (int p = 1; p < 4; p++) begin
      lay_pair(1'b0, p, 2 * p, 2 * p + 1, 2);
      in_map[p][0][31:16] = '0;
      in_enable[p] = 1'b1;
    end

    // egress port 0: M=2 S=16, port 1 off
    lay_pair(1'b1, 0, 0, 1, 16);
    conv_out_port[0] = 0;
    conv_out_port[1] = 0;
    out_enable[0] = 1'b1;

    // Converter 2 takes six slots after two, from word offset 3 at frame offset 0
    for (int row = 0; row < 32; row++)
      out_map[2][row] = '0;
    out_map[2][0] = map_row('{3, 2, 3, 3, 3, -1, -1, -1});
    out_map[2][1] = map_row('{2, 3, 3, 2, 3, 3, -1, -1});
    out_map[2][2] = map_row('{2, 2, 2, 3, 2, 2, 2, -1});
    out_length[2] = 3;
    conv_out_port[2] = 2;
    conv_out_port[3] = 2;
    out_enable[2] = 1'b1;

    // egress port 3: M=4 S=10, L=4, F=20, converter-major
    lay_out(1'b1, 3, 4, '{4, 5, 6, 7, 0, 0, 0, 0}, 10);
    for (int c = 4; c < 8; c++)
      conv_out_port[c] = 3;
    out_enable[3] = 1'b1;

    start_feed();
    bring_up(8'hff, 4'b0000);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
    check_pace(8'hff, 600, "three frames");
    drain(8'hff);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  // After a drain the ports are fed one ingress cycle at a time. A port
  // must start one frame in exactly the step after which every member's
  // available count, in whole pairs, reaches the release depth plus fs,
  // and none in the other steps.
  task automatic check_release(logic [7:0] group, int steps, string label);
    for (int step = 0; step < steps; step++) begin
      int frames_before [4];
      bit ready         [4];
      bit member        [4];

      // one ingress cycle
      @(negedge in_clk);
      for (int p = 0; p < 4; p++)
        feed[p] = in_enable[p];
      @(negedge in_clk);
      for (int p = 0; p < 4; p++)
        feed[p] = 1'b0;

      for (int q = 0; q < 4; q++) begin
        frames_before[q] = frames_seen[q];
        ready[q]  = 1'b1;
        member[q] = 1'b0;
      end
      for (int c = 0; c < 8; c++) begin
        if (group[c]) begin
          int q;
          int available;
          q = conv_out_port[c];
          available = 8 * ((sent[c] - restart_sequence[c]) / 8) - (expected[c] - restart_sequence[c]);
          member[q] = 1'b1;
          if (available < out_release[q] + frame_samples(c))
            ready[q] = 1'b0;
        end
      end

      in_cycles(60);
      for (int q = 0; q < 4; q++)
        if (member[q] && frames_seen[q] - frames_before[q] != int'(ready[q]))
          fail($sformatf("%s: egress port %0d started %0d frames in step %0d, %0d expected", label, q,
                         frames_seen[q] - frames_before[q], step, int'(ready[q])));
    end
  endtask

  // Ports 2 and 3 carry M=4 with S=15 and S=17, which the carry register
  // makes legal. Each converter fills two or three phases running at
  // residues that walk with the frame offset, and arrives at two samples
  // per ingress cycle, so that both ports run at the 4 % egress margin.
  // Converters 4 and 6 lead the two ports, so each waits at a phase 0
  // that spans three frames while the other's read position moves.
  task automatic run_four_converters();
    expect_flush(8'hff);
    for (int q = 0; q < 4; q++) begin
      out_enable[q] = 1'b0;
      ring_write(12'(OUT_PORT_BASE + q), out_port_word(q));
    end
    in_cycles(150);
    for (int q = 0; q < 4; q++)
      quiet[q] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      in_enable[p] = 1'b0;
      ring_write(12'(IN_PORT_BASE + p), in_port_word(p));
    end
    in_cycles(50);

    for (int p = 0; p < 4; p++) begin
      lay_pair(1'b0, p, 2 * p, 2 * p + 1, 2);
      in_map[p][0][31:16] = '0;
      in_enable[p] = 1'b1;
    end
    lay_out(1'b1, 2, 4, '{4, 0, 1, 2, 0, 0, 0, 0}, 15);
    lay_out(1'b1, 3, 4, '{6, 7, 3, 5, 0, 0, 0, 0}, 17);
    conv_out_port = '{2, 2, 2, 3, 2, 3, 3, 3};
    out_enable[2] = 1'b1;
    out_enable[3] = 1'b1;

    start_feed();
    bring_up(8'hff, 4'b0000);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
    check_pace(8'hff, 600, "M=4 S=15 and S=17");
    drain(8'hff);
    check_release(8'hff, 40, "M=4 release");
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  // Ports 0 and 1 carry M=2 with S=19 and S=31, each converter filling
  // two or three phases running at all four residues, from converters at
  // four samples per ingress cycle. Converters 4 and 7 fill every slot of
  // ports 2 and 3, each taking a whole ingress port. Converter 6 moves
  // from port 0 to port 1, whose walk must start its frame count afresh.
  task automatic run_wide_frames();
    expect_flush(8'hff);
    for (int q = 0; q < 4; q++) begin
      out_enable[q] = 1'b0;
      ring_write(12'(OUT_PORT_BASE + q), out_port_word(q));
    end
    in_cycles(150);
    for (int q = 0; q < 4; q++)
      quiet[q] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      in_enable[p] = 1'b0;
      ring_write(12'(IN_PORT_BASE + p), in_port_word(p));
    end
    in_cycles(50);

    lay_pair(1'b0, 0, 0, 1, 4);
    lay_pair(1'b0, 1, 6, 3, 4);
    lay_out(1'b0, 2, 1, '{4, 0, 0, 0, 0, 0, 0, 0}, 8);
    lay_out(1'b0, 3, 1, '{7, 0, 0, 0, 0, 0, 0, 0}, 8);
    lay_pair(1'b1, 0, 0, 1, 19);
    lay_pair(1'b1, 1, 6, 3, 31);
    lay_out(1'b1, 2, 1, '{4, 0, 0, 0, 0, 0, 0, 0}, 8);
    lay_out(1'b1, 3, 1, '{7, 0, 0, 0, 0, 0, 0, 0}, 24);
    conv_enable   = '{1, 1, 0, 1, 1, 0, 1, 1};
    conv_in_port  = '{0, 0, 1, 1, 2, 2, 1, 3};
    conv_out_port = '{0, 0, 1, 1, 2, 2, 1, 3};
    for (int p = 0; p < 4; p++) begin
      in_enable[p]  = 1'b1;
      out_enable[p] = 1'b1;
    end

    start_feed();
    bring_up(8'b1101_1011, 4'b0000);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
    check_pace(8'b1101_1011, 600, "M=2 S=19 and S=31, M=1");
    drain(8'b1101_1011);
    check_release(8'b1101_1011, 40, "M=2 and M=1 release");
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  task automatic run_reset_in();
    setup_rotated(4, 2);

    // A marker in every cycle, so a restart takes the first one it may
    for (int p = 0; p < 4; p++)
      emb_frames[p] = 1;
    start_feed();
    bring_up(8'hff, 4'b0000);
    in_cycles(200);

    // one cycle
    expect_flush(8'hff);
    in_reset_pulse(1);
    wait_recovery(8'hff, "in reset pulse");
    in_cycles(200);

    // long, with a ring access inside it
    expect_flush(8'hff);
    in_reset_pulse(100);
    ring_expect(12'(IN_MAP_BASE), in_map[0][0], 32'hffff_ffff);
    wait_recovery(8'hff, "in reset held");
    in_cycles(200);
    drain(8'hff);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  task automatic run_reset_out();
    setup_rotated(4, 3);
    start_feed();
    bring_up(8'hff, 4'b0000);
    in_cycles(200);

    expect_flush(8'hff);
    out_reset_pulse(1);
    wait_recovery(8'hff, "out reset pulse");
    in_cycles(200);

    expect_flush(8'hff);
    out_reset_pulse(100);
    ring_expect(12'(OUT_MAP_BASE), out_map[0][0], 32'hffff_ffff);
    wait_recovery(8'hff, "out reset held");
    in_cycles(200);
    drain(8'hff);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  localparam logic [31:0] SPARE_PATTERN = 32'ha5a5_5a5a;

  task automatic ring_reset_round(int cycles, string label);
    int trigger;
    expect_flush(8'hff);
    @(negedge ring_clk);
    trigger = ring_cycle;
    ring_reset_left = cycles;

    // Flits sent inside the reset must be ignored
    if (cycles > 2) begin
      ring_queue.push_back({2'b00, 6'd0, 12'd0, 12'(IN_MAP_BASE + 5)});
      ring_queue.push_back(32'h0);
      ring_queue.push_back({2'b01, 6'd0, 12'd0, STATUS_WORD});
      ring_queue.push_back(32'h0);
    end
    while (!(ring_release_cycle > trigger && ring_cycle >= ring_release_cycle))
      @(negedge ring_clk);

    // The first flit accepted is the one at the third rising edge after the
    // pin rises. The edge before it takes a write header that must be
    // ignored, so the next header is the packet that gets written.
    ring_output.delete();
    ring_output_cycle.delete();
    ring_collect = 1'b1;
    ring_queue.push_back({2'b00, 6'd0, 12'd0, EARLY_ROW});
    ring_queue.push_back({2'b00, 6'd0, 12'd0, FIRST_ROW});
    ring_queue.push_back(32'h6000_0000 | 32'(cycles));
    ring_cycles(6);
    ring_collect = 1'b0;
    if (ring_output.size() != 2 || ring_output_cycle[0] != ring_release_cycle + 3 ||
        ring_output[0] != {2'b10, 6'd0, 12'd0, FIRST_ROW} || ring_output[1] != (32'h6000_0000 | 32'(cycles)))
      fail($sformatf("%s: %0d output flits after the release, first at cycle %0d of %0d", label,
                     ring_output.size(), ring_output.size() > 0 ? ring_output_cycle[0] : -1,
                     ring_release_cycle + 3));
    ring_expect(EARLY_ROW, row_pattern(int'(EARLY_ROW), 0), 32'hffff_ffff);
    ring_expect(FIRST_ROW, 32'h6000_0000 | 32'(cycles), 32'hffff_ffff);
    ring_expect(12'(IN_MAP_BASE), in_map[0][0], 32'hffff_ffff);
    ring_expect(12'(IN_MAP_BASE + 5), SPARE_PATTERN, 32'hffff_ffff);
    ring_expect(12'(IN_PORT_BASE), 32'h0, 32'hffff_ffff);
    ring_expect(12'(OUT_PORT_BASE + 3), 32'h0, 32'hffff_ffff);
    ring_expect(12'(CONV_BASE + 7), 32'h0, 32'hffff_ffff);
    for (int q = 0; q < 4; q++)
      quiet[q] = 1'b1;
    in_cycles(100);
    write_enables(4'b0000);
    wait_recovery(8'hff, label);
    in_cycles(200);
  endtask

  task automatic run_reset_ring();
    int trigger;

    // Every map bit holds both values, and each row its own value through
    // a ring reset
    map_rows_write(1);
    map_rows_check(1, "inverted map read");
    map_rows_write(0);
    map_rows_check(0, "map read");
    @(negedge ring_clk);
    trigger = ring_cycle;
    ring_reset_left = 4;
    while (!(ring_release_cycle > trigger && ring_cycle >= ring_release_cycle + 3))
      @(negedge ring_clk);
    map_rows_check(0, "map read after ring reset");

    // Ingress port 0 carries all eight converters (M=8 S=1) to egress port 2
    lay_out(1'b0, 0, 8, '{0, 1, 2, 3, 4, 5, 6, 7}, 1);
    lay_out(1'b1, 2, 8, '{3, 4, 5, 6, 7, 0, 1, 2}, 1);
    for (int c = 0; c < 8; c++) begin
      conv_enable[c]   = 1'b1;
      conv_in_port[c]  = 0;
      conv_out_port[c] = 2;
    end
    in_enable[0]   = 1'b1;
    out_enable[2]  = 1'b1;
    out_release[2] = RELEASE;
    ring_write(12'(IN_MAP_BASE + 5), SPARE_PATTERN);
    start_feed();
    bring_up(8'hff, 4'b0000);
    in_cycles(200);
    ring_reset_round(1, "ring reset pulse");
    ring_reset_round(5, "ring reset held");
    drain(8'hff);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  task automatic run_reconfig();
    setup_pairs(4, 4, '{6, 2, 4, 0}, '{1, 7, 3, 5});
    lay_split(0, 6, 1);
    start_feed();
    bring_up(8'hff, 4'b0000);
    in_cycles(200);

    // port 1 off
    expect_flush(8'b1000_0100);
    out_enable[1] = 1'b0;
    ring_write(12'(OUT_PORT_BASE + 1), out_port_word(1));
    in_cycles(150);
    quiet[1] = 1'b1;

    // new format: S=16, converters swapped, deeper release
    lay_pair(1'b1, 1, 7, 2, 16);
    out_release[1] = 56;
    for (int row = 0; row < out_length[1]; row++)
      ring_write(12'(OUT_MAP_BASE + 32 + row), out_map[1][row]);
    ring_write(12'(OUT_PORT_BASE + 1), out_port_word(1));
    ring_expect(12'(OUT_PORT_BASE + 1), out_port_word(1), 32'hffff_ffff);

    // port 1 on
    out_enable[1] = 1'b1;
    quiet[1] = 1'b0;
    ring_write(12'(OUT_PORT_BASE + 1), out_port_word(1));
    wait_recovery(8'b1000_0100, "reconfiguration");
    in_cycles(300);

    // A map that names an inactive converter is illegal
    expect_flush(8'b1000_0100);
    conv_enable[7] = 1'b0;
    ring_write(12'(CONV_BASE + 7), conv_word(7));
    in_cycles(60);
    quiet[1] = 1'b1;
    in_cycles(40);
    check_status(8'h00, 8'h00, 4'b0010, 4'b1111);

    // so is one whose converter has its ingress port off
    expect_flush(8'b0001_1000);
    in_enable[1] = 1'b0;
    ring_write(12'(IN_PORT_BASE + 1), in_port_word(1));
    in_cycles(60);
    quiet[2] = 1'b1;
    in_cycles(40);
    check_status(8'h00, 8'h00, 4'b0110, 4'b1111);

    // restore through the egress enables
    out_enable[1] = 1'b0;
    out_enable[2] = 1'b0;
    ring_write(12'(OUT_PORT_BASE + 1), out_port_word(1));
    ring_write(12'(OUT_PORT_BASE + 2), out_port_word(2));
    in_cycles(100);
    conv_enable[7] = 1'b1;
    in_enable[1]   = 1'b1;
    ring_write(12'(CONV_BASE + 7), conv_word(7));
    ring_write(12'(IN_PORT_BASE + 1), in_port_word(1));
    out_enable[1] = 1'b1;
    out_enable[2] = 1'b1;
    quiet[1] = 1'b0;
    quiet[2] = 1'b0;
    ring_write(12'(OUT_PORT_BASE + 1), out_port_word(1));
    ring_write(12'(OUT_PORT_BASE + 2), out_port_word(2));
    wait_recovery(8'b1001_1100, "enables restored");
    check_status(8'h00, 8'h00, 4'h0, 4'hf);
    ring_write(STATUS_WORD, 32'h0000_00ff);
    in_cycles(200);
    drain(8'hff);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
  endtask

  task automatic run_overflow();
    logic [31:0] value;
    int          polls;

    // Ingress port 0 gives converter 0 seven slots and converter 1 one, with
    // a marker in every cycle. Egress port 2 takes four of each every
    // other cycle, so converter 0 overflows while converter 1 paces the
    // frames, and every restart fills converter 0 first.
    lay_out(1'b0, 0, 2, '{0, 1, 0, 0, 0, 0, 0, 0}, 4);
    in_map[0][0] = {4'h9, 4'h8, 4'h8, 4'h8, 4'h8, 4'h8, 4'h8, 4'h8};
    emb_frames[0] = 1;
    for (int row = 0; row < 32; row++)
      out_map[2][row] = '0;
    out_map[2][0]  = {4'h9, 4'h9, 4'h9, 4'h9, 4'h8, 4'h8, 4'h8, 4'h8};
    out_length[2]  = 2;
    out_release[2] = 8;

    // The other ports carry one converter each, M=1 S=8
    lay_out(1'b0, 1, 1, '{3, 0, 0, 0, 0, 0, 0, 0}, 8);
    lay_out(1'b0, 2, 1, '{6, 0, 0, 0, 0, 0, 0, 0}, 8);
    lay_out(1'b0, 3, 1, '{4, 0, 0, 0, 0, 0, 0, 0}, 8);
    lay_out(1'b1, 0, 1, '{3, 0, 0, 0, 0, 0, 0, 0}, 8);
    lay_out(1'b1, 3, 1, '{6, 0, 0, 0, 0, 0, 0, 0}, 8);
    lay_out(1'b1, 1, 1, '{4, 0, 0, 0, 0, 0, 0, 0}, 8);
    conv_in_port  = '{0, 0, 0, 1, 3, 0, 2, 0};
    conv_out_port = '{2, 2, 0, 0, 1, 0, 3, 0};
    conv_enable   = '{1, 1, 0, 1, 1, 0, 1, 0};
    for (int p = 0; p < 4; p++) begin
      in_enable[p]  = 1'b1;
      out_enable[p] = 1'b1;
    end
    out_release[0] = RELEASE;
    out_release[1] = RELEASE;
    out_release[3] = RELEASE;
    resync_sticky[0]   = 1'b1;
    resync_sticky[1]   = 1'b1;
    abandon_sticky[2]  = 1'b1;
    abandon_allowed[2] = 1'b1;
    resync_allowed[0]  = 1'b1;
    resync_allowed[1]  = 1'b1;
    start_feed();
    bring_up(8'b0101_1011, 4'b0000);

    // sticky bit
    polls = 0;
    value = '0;
    while (value[7:0] == 0 && polls < 60) begin
      ring_read(STATUS_WORD, value);
      polls++;
    end
    if (value[7:0] == 0)
      fail("no overflow reported");
    if (value[7:2] != 0 || value[19:16] != 0)
      fail($sformatf("STATUS 0x%08x: overflow outside converters 0 and 1", value));

    // group restarts together
    restart_base[0] = restart_count[0];
    restart_base[1] = restart_count[1];
    wait_recovery(8'b0000_0011, "overflow restart");

    // clear with port 0 stopped
    @(negedge in_clk);
    feed[0] = 1'b0;
    in_cycles(100);
    ring_write(STATUS_WORD, 32'h0000_0000);
    ring_read(STATUS_WORD, value);
    if (value[1:0] == 0)
      fail("overflow bits cleared by a write of zero");
    ring_write(STATUS_WORD, 32'hffff_ffff);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
    @(negedge in_clk);
    feed[0] = 1'b1;
    in_cycles(600);
    drain(8'b0101_1000);
  endtask

  task automatic run_illegal_map();
    int frames_before [4];

    // Port 3 carries M=4 S=15 from converters that arrive at two samples
    // per ingress cycle. Each converter fills two or three phases running
    // in each half of the 15-row map, and at frame offset 2 two of them
    // span three frames. Port 2's map names converter 4 of port 0's group
    // beside its own converter 2.
    setup_pairs(4, 4, '{4, 6, 2, 0}, '{5, 7, 3, 1});
    lay_out(1'b1, 3, 4, '{0, 1, 6, 7, 0, 0, 0, 0}, 15);
    for (int c = 6; c < 8; c++)
      conv_out_port[c] = 3;
    for (int p = 0; p < 4; p += 3) begin
      lay_pair(1'b0, p, 2 * p, 2 * p + 1, 2);
      in_map[p][0][31:16] = '0;
    end
    lay_pair(1'b1, 2, 2, 4, 4);
    out_enable[1] = 1'b0;
    start_feed();
    bring_up(8'b1111_0011, 4'b0100);
    check_pace(8'b1111_0011, 600, "M=4 S=15");
    check_status(8'h0c, 8'hff, 4'b0100, 4'b1111);
    if (frames_seen[2] != 0)
      fail("frames on illegal egress port 2");

    // A legal map written while port 2 is off clears the flag
    expect_flush(8'b0000_1100);
    out_enable[2] = 1'b0;
    ring_write(12'(OUT_PORT_BASE + 2), out_port_word(2));
    in_cycles(100);
    lay_pair(1'b1, 2, 2, 3, 4);
    ring_write(12'(OUT_MAP_BASE + 64), out_map[2][0]);
    ring_write(STATUS_WORD, 32'h0000_00ff);
    out_enable[2] = 1'b1;
    quiet[2] = 1'b0;
    ring_write(12'(OUT_PORT_BASE + 2), out_port_word(2));
    wait_recovery(8'b0000_1100, "legal map on port 2");
    check_status(8'h00, 8'hff, 4'b0000, 4'b1111);

    // port 3 off, ingress port 0 off for its new split
    expect_flush(8'b1100_0011);
    out_enable[3] = 1'b0;
    ring_write(12'(OUT_PORT_BASE + 3), out_port_word(3));
    in_enable[0] = 1'b0;
    ring_write(12'(IN_PORT_BASE + 0), in_port_word(0));
    in_cycles(100);
    quiet[3] = 1'b1;

    // Converter 7, disabled and moved onto running port 2, is no member
    // there and changes nothing
    conv_enable[7] = 1'b0;
    ring_write(12'(CONV_BASE + 7), conv_word(7));
    conv_out_port[7] = 2;
    ring_write(12'(CONV_BASE + 7), conv_word(7));
    ring_write(STATUS_WORD, 32'h0000_00ff);
    for (int q = 0; q < 4; q++)
      frames_before[q] = frames_seen[q];
    in_cycles(200);
    check_status(8'h00, 8'hff, 4'b0000, 4'b1111);
    if (frames_seen[0] - frames_before[0] < 100 || frames_seen[2] - frames_before[2] < 100)
      fail("running ports stalled after converter 7 joined port 2");

    // Port 1 names converter 5 of port 0's group only in its last phase,
    // which the map walk sees last
    for (int row = 0; row < 32; row++)
      out_map[1][row] = '0;
    out_map[1][0] = map_row('{6, 6, 6, 6, 6, 6, 6, -1});
    out_map[1][2] = map_row('{6, 6, 6, 6, 6, 6, 6, 5});
    out_length[1] = 3;
    conv_out_port[6] = 1;
    out_enable[1] = 1'b1;

    // Port 3 gives converter 0 seven samples in phase 0 and nine a frame,
    // so phase 0 meets every residue and spans three frames at 2 and 3.
    // Ingress port 0 splits 9 to 7 over two cycles to match.
    for (int row = 0; row < 32; row++)
      out_map[3][row] = '0;
    out_map[3][0] = map_row('{0, 0, 0, 0, 0, 0, 0, 1});
    out_map[3][1] = map_row('{0, 0, 1, 1, 1, 1, 1, 1});
    out_length[3] = 2;
    out_enable[3] = 1'b1;
    in_map[0][0] = map_row('{0, 0, 0, 0, 0, 1, 1, 1});
    in_map[0][1] = map_row('{0, 0, 0, 0, 1, 1, 1, 1});
    in_length[0]  = 2;
    emb_frames[0] = 8;
    in_enable[0]  = 1'b1;

    expect_flush(8'b0000_0011);
    bring_up(8'b0000_0011, 4'b0010);
    check_pace(8'b0000_0011, 400, "three-frame phase 0");

    // Converter 6 fills its FIFO at two samples per cycle
    in_cycles(300);
    check_status(8'h40, 8'hff, 4'b0010, 4'b1111);
    if (frames_seen[1] != 0)
      fail("frames on illegal egress port 1");

    // converter 6 off and onto port 0
    out_enable[1] = 1'b0;
    ring_write(12'(OUT_PORT_BASE + 1), out_port_word(1));
    in_cycles(100);
    conv_enable[6] = 1'b0;
    ring_write(12'(CONV_BASE + 6), conv_word(6));
    conv_out_port[6] = 0;
    ring_write(12'(CONV_BASE + 6), conv_word(6));
    ring_write(STATUS_WORD, 32'h0000_00ff);
    for (int q = 0; q < 4; q++)
      frames_before[q] = frames_seen[q];
    in_cycles(300);
    check_status(8'h00, 8'hff, 4'b0000, 4'b1111);
    if (frames_seen[0] - frames_before[0] < 100 || frames_seen[2] - frames_before[2] < 100 ||
        frames_seen[3] - frames_before[3] < 50)
      fail("running ports stalled after converter 6 joined port 0");
    drain(8'b0011_1111);
  endtask

  task automatic shift_cycles(int count);
    repeat (count) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
  endtask

  // A scan_en pulse with scan_clk held low shifts no register. Each egress
  // port must then move exactly its pulse count, one frame phase a pulse,
  // and stand still afterwards.
  task automatic capture_round(logic [1:0] pulses);
    int count;
    int moves  [4];
    int phases [4];

    count = pulses[1] ? 2 : 1;
    test_pulses = pulses;
    #5;
    for (int q = 0; q < 4; q++) begin
      moves[q]  = port_moves[q];
      phases[q] = out_phase[q];
    end

    // scan_en pulse
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    for (int q = 0; q < 4; q++)
      if (port_moves[q] != moves[q])
        fail($sformatf("egress port %0d moves while scan_en is high", q));
    scan_en = 1'b0;

    // capture pulses
    out_cycles(20);
    for (int q = 0; q < 4; q++) begin
      if (port_moves[q] - moves[q] != count || out_phase[q] != (phases[q] + count) % out_length[q])
        fail($sformatf("egress port %0d moved %0d times, from phase %0d to %0d, on test_pulses %b",
                       q, port_moves[q] - moves[q], phases[q], out_phase[q], pulses));
      moves[q] = port_moves[q];
    end

    // stopped again
    out_cycles(60);
    for (int q = 0; q < 4; q++)
      if (port_moves[q] != moves[q])
        fail($sformatf("egress port %0d moves after its capture pulses", q));
  endtask

  task automatic run_capture();
    int moves [4];

    // Three samples of each converter per ingress cycle and eleven per
    // four-cycle egress frame, so the backlog grows and every port runs
    // its frames back to back
    setup_pairs(4, 4, '{2, 4, 6, 0}, '{3, 5, 7, 1});
    for (int p = 0; p < 4; p++)
      in_map[p][0] = map_row('{2 * p, 2 * p, 2 * p, 2 * p + 1, 2 * p + 1, 2 * p + 1, -1, -1});
    for (int q = 0; q < 4; q++) begin
      int first;
      int second;
      first  = (2 * q + 2) % 8;
      second = first + 1;
      for (int row = 0; row < 32; row++)
        out_map[q][row] = '0;
      out_map[q][0] = map_row('{first, first, first, first, second, second, second, second});
      out_map[q][1] = map_row('{first, first, first, second, second, second, -1, -1});
      out_map[q][2] = map_row('{-1, -1, first, first, second, second, -1, -1});
      out_map[q][3] = map_row('{first, first, second, second, -1, -1, -1, -1});
      out_length[q] = 4;
    end
    start_feed();
    bring_up(8'hff, 4'b0000);
    in_cycles(300);
    check_status(8'h00, 8'hff, 4'h0, 4'hf);

    // Open row gates would load every map row from the idle ring input on
    // each ring_clk edge while scan_en is high, so ring_clk is held low
    @(negedge ring_clk);
    ring_hold = 1'b1;

    // test_mode stops both fast trees while traffic runs
    @(negedge out_clk);
    capture_watch = 1'b1;
    test_mode = 1'b1;
    out_cycles(10);
    for (int q = 0; q < 4; q++)
      moves[q] = port_moves[q];
    out_cycles(30);
    for (int q = 0; q < 4; q++)
      if (port_moves[q] != moves[q])
        fail($sformatf("egress port %0d moves with test_mode set", q));

    // Both counts on each controller, and each count with both of the other
    capture_round(2'b00);
    capture_round(2'b11);
    capture_round(2'b01);
    capture_round(2'b10);

    // Shift out, back to functional mode. The ring domain shifts too, so
    // its outputs are not checked until its reset.
    out_check = 1'b0;
    capture_watch = 1'b0;
    ring_check = 1'b0;
    ring_hold = 1'b0;
    scan_en = 1'b1;
    #5;
    shift_cycles(4);
    #5;
    scan_en = 1'b0;
    #20;
    test_mode = 1'b0;
    #20;

    // Shift overwrites every register, maps included, so all three
    // domains are reset and the whole configuration is written again
    expect_flush(8'hff);
    for (int q = 0; q < 4; q++)
      quiet[q] = 1'b1;
    @(negedge ring_clk);
    ring_reset_left = 3;
    in_reset_pulse(20);
    out_reset_pulse(20);
    out_cycles(30);
    for (int q = 0; q < 4; q++)
      running[q] = 1'b0;
    out_check = 1'b1;
    ring_cycles(6);
    ring_check = 1'b1;
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
    write_maps();
    write_enables(4'b0000);
    wait_recovery(8'hff, "capture exit");
    check_status(8'h00, 8'hff, 4'h0, 4'hf);
    in_cycles(200);
    drain(8'hff);
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================
  initial begin
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 8192; k++) begin
        emb_index[c][k]    = -1;
        emb_sequence[c][k] = 0;
      end
      sent[c]             = 0;
      mark[c]             = 0;
      started[c]          = 1'b0;
      resync_allowed[c]   = 1'b0;
      resync_sticky[c]    = 1'b0;
      expected[c]         = 0;
      restart_count[c]    = 0;
      restart_base[c]     = 0;
      restart_emb[c]      = -1;
      since_restart[c]    = 0;
      delivered[c]        = 0;
      delivered_window[c] = 0;
      first_sequence[c]   = -1;
      restart_sequence[c] = 0;
      window_low[c]       = 0;
      window_high[c]      = 0;
      conv_enable[c]      = 1'b0;
      conv_in_port[c]     = 0;
      conv_out_port[c]    = 0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int row = 0; row < 32; row++) begin
        in_map[p][row]  = '0;
        out_map[p][row] = '0;
      end
      in_length[p]       = 1;
      out_length[p]      = 1;
      out_release[p]     = 0;
      in_enable[p]       = 1'b0;
      out_enable[p]      = 1'b0;
      emb_frames[p]      = 16;
      emb_count[p]       = 0;
      in_phase[p]        = 0;
      in_frames[p]       = 0;
      feed[p]            = 1'b0;
      stop_request[p]    = 1'b0;
      force_frame[p]     = 1'b0;
      quiet[p]           = 1'b1;
      abandon_allowed[p] = 1'b0;
      abandon_sticky[p]  = 1'b0;
      running[p]         = 1'b0;
      abandoned[p]       = 1'b0;
      out_phase[p]       = 0;
      frames_seen[p]     = 0;
    end

    in_rst_n       = 1'b0;
    out_rst_n      = 1'b0;
    ring_rst_n     = 1'b0;
    in_data        = '0;
    in_valid       = '0;
    in_frame_start = '0;
    in_emb_start   = '0;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    scan_clk       = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    test_pulses    = 2'b00;
    scan_in        = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // reset has acted
    wait (ring_rst_n && in_rst_n && out_rst_n);
    ring_cycles(3);
    out_check  = 1'b1;
    ring_check = 1'b1;

    case (test_name)
      "workload":    run_workload();
      "egress_s16": begin
        setup_pairs(4, 16, '{0, 1, 2, 3}, '{5, 6, 7, 4});
        run_format();
        run_three_frames();
        run_four_converters();
      end
      "egress_s32": begin
        setup_pairs(4, 32, '{6, 7, 4, 5}, '{2, 3, 0, 1});
        run_format();
        run_wide_frames();
      end
      "ingress_s32": begin
        setup_rotated(32, 0);
        run_format();
      end
      "ingress_s17": begin
        setup_rotated(17, 1);
        run_format();
      end
      "reset_in":    run_reset_in();
      "reset_out":   run_reset_out();
      "reset_ring":  run_reset_ring();
      "reconfig":    run_reconfig();
      "overflow":    run_overflow();
      "illegal_map": run_illegal_map();
      "capture":     run_capture();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", in_cycle);
    for (int c = 0; c < 8; c++)
      $display("converter %0d: %0d delivered, %0d restarts", c, delivered[c], restart_count[c]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
