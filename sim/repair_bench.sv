// ----------------------------------------------------------------------
// repair_bench.sv
// Checks of the repairs of releases 3.0 and 3.1
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module repair_bench;

  // ====================================================================
  // Device under test
  // ====================================================================
  logic         in_clk          = 1'b0;
  logic         in_rst_n;
  logic [511:0] in_data         = '0;
  logic [3:0]   in_valid        = '0;
  logic [3:0]   in_frame_start  = '0;
  logic [3:0]   in_emb_start    = '0;
  logic         out_clk         = 1'b0;
  logic         out_rst_n;
  wire  [511:0] out_data;
  wire  [31:0]  out_valid;
  wire  [3:0]   out_frame_start;
  logic         ring_clk        = 1'b0;
  logic         ring_rst_n;
  logic         ring_in_valid   = 1'b0;
  logic [31:0]  ring_in_data    = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         scan_clk        = 1'b0;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [1:0]   test_pulses     = '0;
  logic [15:0]  scan_in         = '0;
  wire  [15:0]  scan_out;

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
  localparam real         RING_PERIOD   = 10.0;
  localparam real         SCAN_PERIOD   = 10.0;
  localparam logic [11:0] IN_MAP_BASE   = 12'h000;
  localparam logic [11:0] OUT_MAP_BASE  = 12'h080;
  localparam logic [11:0] IN_PORT_BASE  = 12'h100;
  localparam logic [11:0] OUT_PORT_BASE = 12'h104;
  localparam logic [11:0] CONV_BASE     = 12'h108;
  localparam logic [11:0] STATUS_WORD   = 12'h110;

  int  case_number;
  int  in_period_ps;
  int  out_period_ps;
  real in_period;
  real out_period;
  int  seed;
  int  checks   = 0;
  int  failures = 0;

  function automatic void judge(bit good, string label, string reason);
    checks++;
    if (good) begin
      $display("REPAIR CHECK %s: PASS", label);
    end else begin
      failures++;
      $display("REPAIR CHECK %s: FAIL %s", label, reason);
    end
  endfunction

  function automatic void note(string text);
    $display("REPAIR NOTE %s", text);
  endfunction

  // The last line is the sign-off bench's verdict
  function automatic void report_end();
    $display("REPAIR END checks %0d failures %0d", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
  endfunction

  function automatic int draw(int limit);
    return int'($unsigned($random(seed)) % limit);
  endfunction

  function automatic string hex(logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================
  bit ring_running = 1'b0;

  task automatic fast_clocks();
    fork
      forever #(in_period / 2.0) in_clk = ~in_clk;
      begin
        #0.1;
        forever #(out_period / 2.0) out_clk = ~out_clk;
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
  endtask

  // The first rising edge comes half a period after ring_running rises
  task automatic ring_clock();
    fork
      begin
        wait (ring_running);
        forever begin
          #(RING_PERIOD / 2.0) ring_clk = 1'b1;
          #(RING_PERIOD / 2.0) ring_clk = 1'b0;
        end
      end
    join_none
  endtask

  // ====================================================================
  // Register ring
  // ====================================================================
  logic [31:0] ring_queue  [$];
  logic [31:0] ring_output [$];
  int          ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

  always @(negedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_output.push_back(ring_out_data);

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_send(logic [31:0] header, logic [31:0] data);
    @(negedge ring_clk);
    ring_output.delete();
    ring_queue.push_back(header);
    ring_queue.push_back(data);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] value);
    ring_send({2'b00, 6'd0, 12'd0, address}, value);
  endtask

  // The data flit that follows the response header carries the value
  function automatic bit ring_answer(logic [11:0] address, output logic [31:0] value);
    value = 'x;
    for (int k = 0; k + 1 < ring_output.size(); k++) begin
      if (ring_output[k] === {2'b10, 6'd0, 12'd0, address}) begin
        value = ring_output[k + 1];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic ring_read(logic [11:0] address, output logic [31:0] value, output bit answered);
    ring_send({2'b01, 6'd0, 12'd0, address}, 32'h0);
    ring_cycles(3);
    answered = ring_answer(address, value);
  endtask

  // ====================================================================
  // Ingress traffic
  // ====================================================================
  // A sample carries the low 16 bits of its converter's running number,
  // or with cycle_words set {port[0], ingress cycle[12:0], rank[1:0]}.
  logic [31:0] in_map_image [4][32];
  int          in_length    [4];
  int          emb_frames   [4];
  bit          feed         [4];
  bit          link_down    [4];
  bit          emb_request  [4];
  int          in_phase     [4];
  int          in_frames    [4];
  int          conv_port    [8];
  int          sent         [8];
  bit          marker_number [int];
  bit          cycle_words = 1'b0;
  int          in_cycle    = 0;

  always @(posedge in_clk) begin
    logic [511:0] data;
    logic [3:0]   valid;
    logic [3:0]   frame_start;
    logic [3:0]   emb_start;
    in_cycle++;
    data        = '0;
    valid       = '0;
    frame_start = '0;
    emb_start   = '0;
    for (int p = 0; p < 4; p++) begin
      if (feed[p] && !link_down[p]) begin
        int rank [8];
        for (int c = 0; c < 8; c++)
          rank[c] = 0;
        valid[p]       = 1'b1;
        frame_start[p] = (in_phase[p] == 0);
        if (emb_frames[p] > 0)
          emb_start[p] = frame_start[p] && (in_frames[p] % emb_frames[p] == 0);
        else
          emb_start[p] = frame_start[p] && emb_request[p];
        if (emb_start[p])
          emb_request[p] = 1'b0;
        for (int s = 0; s < 8; s++) begin
          logic [3:0] entry;
          int         c;
          entry = in_map_image[p][in_phase[p]][4 * s +: 4];
          c     = int'(entry[2:0]);
          if (entry[3] && conv_port[c] == p) begin
            if (cycle_words) begin
              data[128 * p + 16 * s +: 16] = {1'(p), 13'(in_cycle), 2'(rank[c])};
            end else begin
              data[128 * p + 16 * s +: 16] = 16'(sent[c]);
              if (emb_start[p] && rank[c] == 0 && c == 0)
                marker_number[sent[c] % 65536] = 1'b1;
            end
            rank[c]++;
            sent[c]++;
          end
        end
        in_phase[p]++;
        if (in_phase[p] == in_length[p]) begin
          in_phase[p] = 0;
          in_frames[p]++;
        end
      end
    end
    in_data        <= data;
    in_valid       <= valid;
    in_frame_start <= frame_start;
    in_emb_start   <= emb_start;
  end

  task automatic in_cycles(int count);
    repeat (count) @(negedge in_clk);
  endtask

  task automatic out_cycles(int count);
    repeat (count) @(negedge out_clk);
  endtask

  // ====================================================================
  // Configuration
  // ====================================================================
  function automatic logic [31:0] port_word(int length, int release_depth, bit enable);
    return {6'd0, 10'(release_depth), 3'd0, 5'(length - 1), 7'd0, enable};
  endfunction

  function automatic logic [31:0] conv_word(int in_port, int out_port, bit enable);
    return {22'd0, 2'(out_port), 2'd0, 2'(in_port), 3'd0, enable};
  endfunction

  task automatic write_in_map(int p, int phase, logic [31:0] row);
    in_map_image[p][phase] = row;
    ring_write(12'(IN_MAP_BASE + 32 * p + phase), row);
  endtask

  // Each control word goes out first with its enable clear, so that the
  // fast domains load its fields, and again with the enable at least one
  // packet later. Egress ports go last, after one more packet.
  task automatic write_controls(logic [11:0] address [$], logic [31:0] word [$]);
    logic [31:0] value;
    bit          answered;
    foreach (address[k])
      ring_write(address[k], word[k] & ~32'h1);
    foreach (address[k])
      if (address[k] < OUT_PORT_BASE || address[k] >= CONV_BASE)
        ring_write(address[k], word[k]);
    ring_read(STATUS_WORD, value, answered);
    foreach (address[k])
      if (address[k] >= OUT_PORT_BASE && address[k] < CONV_BASE)
        ring_write(address[k], word[k]);
  endtask

  task automatic release_resets();
    #20.0  in_rst_n   = 1'b1;
    #3.3   out_rst_n  = 1'b1;
    #2.1   ring_rst_n = 1'b1;
    ring_cycles(4);
  endtask

  // ====================================================================
  // Egress checks
  // ====================================================================
  bit      out_check = 1'b0;
  realtime end_time;
  realtime window_start;

  // Case 1: one converter, every sample once and in order
  logic [7:0]  row_expected;
  logic [15:0] next_number;
  bit          order_started    = 1'b0;
  bit          start_at_marker  = 1'b1;
  int          delivered        = 0;
  int          window_delivered = 0;
  int          window_base      = -1;
  int          order_errors     = 0;
  int          row_errors       = 0;
  int          data_errors      = 0;
  string       first_order      = "";
  string       first_row        = "";
  realtime     first_delivery   = -1.0;
  realtime     last_delivery    = -1.0;

  function automatic void check_order();
    logic [7:0] row;
    row = out_valid[7:0];
    if ($isunknown(row) || (row !== 8'h00 && row !== row_expected)) begin
      row_errors++;
      if (first_row == "")
        first_row = $sformatf("valid %b at %0.3f ns", row, $realtime);
      return;
    end
    for (int s = 0; s < 8; s++) begin
      logic [15:0] word;
      word = out_data[16 * s +: 16];
      if (row[s] !== 1'b1) begin
        if (word !== 16'h0)
          data_errors++;
        continue;
      end
      if (!order_started) begin
        order_started   = 1'b1;
        first_delivery  = $realtime;
        start_at_marker = marker_number.exists(int'(word));
      end else if (word !== next_number) begin
        order_errors++;
        if (first_order == "")
          first_order = $sformatf("sample %0d after %0d at %0.3f ns", word, next_number - 16'd1, $realtime);
      end
      next_number   = word + 16'd1;
      last_delivery = $realtime;
      delivered++;
      if ($realtime >= window_start)
        window_delivered++;
    end
  endfunction

  // Case 2: converters 0 and 1 side by side, rows from one ingress cycle
  int      link_back_cycle   = -1;
  realtime drop_time         = -1.0;
  realtime back_time         = -1.0;
  int      rows_before       = 0;
  int      rows_after        = 0;
  int      rows_window       = 0;
  int      skew_before       = 0;
  int      skew_after        = 0;
  int      skew_window       = 0;
  int      partial_rows      = 0;
  string   first_skew        = "";
  string   first_partial     = "";

  function automatic void check_alignment();
    logic [7:0] row;
    bit         aligned;
    int         offset;
    row = out_valid[7:0];
    if (row === 8'h00)
      return;
    if (row !== 8'hff) begin
      partial_rows++;
      if (first_partial == "")
        first_partial = $sformatf("valid %b at %0.3f ns", row, $realtime);
      return;
    end
    aligned = 1'b1;
    offset  = 0;
    for (int s = 0; s < 4; s++) begin
      logic [15:0] first;
      logic [15:0] second;
      first  = out_data[16 * s +: 16];
      second = out_data[16 * (s + 4) +: 16];
      if (first !== {1'b0, first[14:2], 2'(s)} || second !== {1'b1, first[14:2], 2'(s)}) begin
        aligned = 1'b0;
        offset  = 4 * (int'(first[14:2]) - int'(second[14:2])) + int'(first[1:0]) - int'(second[1:0]);
      end
    end
    if (drop_time < 0.0) begin
      rows_before++;
      if (!aligned)
        skew_before++;
    end else if (back_time >= 0.0) begin
      rows_after++;
      if (!aligned)
        skew_after++;
      if ($realtime >= window_start) begin
        rows_window++;
        if (!aligned)
          skew_window++;
      end
    end
    if (!aligned && first_skew == "")
      first_skew = $sformatf("slot 0 0x%04h, slot 4 0x%04h (converter %0d ahead by %0d samples) at %0.3f ns",
                             out_data[15:0], out_data[79:64], offset < 0, offset < 0 ? -offset : offset,
                             $realtime);
  endfunction

  // Case 3: seven-phase frames, slot ph empty in phase ph
  bit      in_frame        = 1'b0;
  bit      abandoned       = 1'b0;
  int      out_phase       = 0;
  int      round_number    = 0;
  int      round_frames    = 0;
  int      frames_total    = 0;
  int      frames_whole    = 0;
  int      frames_cut      = 0;
  int      pattern_errors  = 0;
  int      bad_rounds      = 0;
  int      round_errors    = 0;
  string   first_pattern   = "";
  string   bad_round_list  = "";

  function automatic void pattern_error(string what);
    pattern_errors++;
    round_errors++;
    if (first_pattern == "")
      first_pattern = $sformatf("%s at %0.3f ns in round %0d", what, $realtime, round_number);
  endfunction

  function automatic void check_frames();
    logic [7:0] row;
    logic       start;
    logic [7:0] expected;
    row   = out_valid[7:0];
    start = out_frame_start[0];
    if ($isunknown(row) || $isunknown(start)) begin
      pattern_error($sformatf("valid %b, frame start %b", row, start));
      return;
    end
    if (start) begin
      if (in_frame && !abandoned)
        pattern_error($sformatf("frame start at phase %0d of a running frame", out_phase + 1));
      if (in_frame && abandoned)
        frames_cut++;
      in_frame  = 1'b1;
      abandoned = 1'b0;
      out_phase = 0;
      frames_total++;
      round_frames++;
    end else if (in_frame && !abandoned) begin
      out_phase++;
    end
    expected = 8'hff & ~(8'd1 << out_phase);
    if (in_frame && !abandoned) begin
      if (row == 8'h00)
        abandoned = 1'b1;
      else if (row != expected)
        pattern_error($sformatf("phase %0d shows 0x%02h, 0x%02h expected", out_phase, row, expected));
      if (!abandoned && out_phase == 6) begin
        in_frame = 1'b0;
        frames_whole++;
      end
    end else if (row != 8'h00) begin
      pattern_error($sformatf("0x%02h outside a frame%s", row, abandoned ? " after it was abandoned" : ""));
    end
  endfunction

  always @(negedge out_clk) begin
    if (out_check) begin
      case (case_number)
        1: check_order();
        2: check_alignment();
        3: check_frames();
        default: ;
      endcase
    end
  end

  // ====================================================================
  // Case 1: release depth near the limit
  // ====================================================================
  task automatic run_release_depth();
    int          fs;
    int          release_depth;
    logic [31:0] row;
    logic [31:0] value;
    logic [31:0] first_set;
    logic [31:0] first_unknown;
    realtime     first_set_time;
    realtime     first_unknown_time;
    bit          answered;
    string       status_problem;
    int          reads;
    int          window_sent;

    if (!$value$plusargs("fs=%d", fs))
      fs = 4;
    if (!$value$plusargs("release=%d", release_depth))
      release_depth = 980;
    if (fs != 4 && fs != 8) begin
      judge(1'b0, "setup", $sformatf("fs %0d not 4 or 8", fs));
      return;
    end
    row          = (fs == 4) ? 32'h0000_8888 : 32'h8888_8888;
    row_expected = (fs == 4) ? 8'h0f : 8'hff;
    end_time     = 4500.0;
    window_start = end_time - 1000.0;
    note($sformatf("release depth %0d, fs %0d, sum %0d", release_depth, fs, release_depth + fs));

    // Configuration
    in_length[0]  = 1;
    emb_frames[0] = 4;
    conv_port[0]  = 0;
    feed[0]       = 1'b1;
    write_in_map(0, 0, row);
    ring_write(OUT_MAP_BASE, row);
    write_controls('{IN_PORT_BASE, CONV_BASE, OUT_PORT_BASE},
                   '{port_word(1, 0, 1'b1), conv_word(0, 0, 1'b1), port_word(1, release_depth, 1'b1)});
    out_check = 1'b1;

    // STATUS polled to the end
    first_set          = '0;
    first_unknown      = '0;
    first_set_time     = -1.0;
    first_unknown_time = -1.0;
    status_problem     = "";
    reads              = 0;
    while ($realtime < end_time) begin
      if ($realtime >= window_start && window_base < 0)
        window_base = sent[0];
      ring_read(STATUS_WORD, value, answered);
      reads++;
      if (!answered && status_problem == "")
        status_problem = $sformatf("no response to the STATUS read at %0.3f ns; ", $realtime);
      if (answered && |value[7:0] === 1'b1 && first_set_time < 0.0) begin
        first_set      = value;
        first_set_time = $realtime;
      end
      if (answered && $isunknown(value[7:0]) && first_unknown_time < 0.0) begin
        first_unknown      = value;
        first_unknown_time = $realtime;
      end
      ring_cycles(10);
    end
    window_sent = sent[0] - window_base;
    out_check   = 1'b0;
    if (first_set_time >= 0.0)
      status_problem = {status_problem, $sformatf("STATUS %s first at %0.3f ns; ", hex(first_set), first_set_time)};
    if (first_unknown_time >= 0.0)
      status_problem = {status_problem, $sformatf("STATUS %s first at %0.3f ns; ", hex(first_unknown),
                                                  first_unknown_time)};

    // Verdict
    judge(status_problem == "", "overflow", status_problem.substr(0, status_problem.len() - 3));
    judge(order_started, "delivery", $sformatf("no sample delivered by %0.3f ns", end_time));
    judge(order_errors == 0 && start_at_marker, "order",
          !start_at_marker ? "the first sample is not the first of a marker cycle" :
          $sformatf("%0d jumps in %0d samples, first %s", order_errors, delivered, first_order));
    judge(row_errors == 0 && data_errors == 0, "rows",
          $sformatf("%0d rows other than 0x%02h or 0, first %s; %0d invalid slots with data",
                    row_errors, row_expected, first_row, data_errors));
    judge(window_delivered * 10 >= window_sent * 9 && last_delivery >= end_time - 100.0, "continuous",
          $sformatf("%0d of %0d samples delivered in the last %0.0f ns, last at %0.3f ns",
                    window_delivered, window_sent, end_time - window_start, last_delivery));
    note($sformatf("first delivery at %0.3f ns, %0d delivered, %0d sent, %0d STATUS reads, fill %0d at the end",
                   first_delivery, delivered, sent[0], reads, 16'(sent[0]) - next_number));
  endtask

  // ====================================================================
  // Case 2: group out of step after a link drops out
  // ====================================================================
  task automatic run_link_drop();
    logic [31:0] value;
    bit          answered;

    end_time     = 3600.0;
    window_start = end_time - 1000.0;
    cycle_words  = 1'b1;
    for (int p = 0; p < 2; p++) begin
      in_length[p]  = 1;
      emb_frames[p] = 4;
      conv_port[p]  = p;
      feed[p]       = 1'b1;
    end

    // Configuration
    write_in_map(0, 0, 32'h0000_8888);
    write_in_map(1, 0, 32'h0000_9999);
    ring_write(OUT_MAP_BASE, 32'h9999_8888);
    write_controls('{IN_PORT_BASE, IN_PORT_BASE + 12'd1, CONV_BASE, CONV_BASE + 12'd1, OUT_PORT_BASE},
                   '{port_word(1, 0, 1'b1), port_word(1, 0, 1'b1), conv_word(0, 0, 1'b1),
                     conv_word(1, 0, 1'b1), port_word(1, 186, 1'b1)});
    out_check = 1'b1;

    // Aligned run, then port 1 drops out for 400 cycles
    #(1000.0 - $realtime);
    @(negedge in_clk);
    drop_time    = $realtime;
    link_down[1] = 1'b1;
    in_cycles(400);
    link_down[1] = 1'b0;
    back_time    = $realtime;
    note($sformatf("in_valid[1] low from %0.3f to %0.3f ns", drop_time, back_time));

    #(end_time - $realtime);
    out_check = 1'b0;
    ring_read(STATUS_WORD, value, answered);
    note($sformatf("STATUS %s at the end (an overflow in the drop is allowed)", hex(value)));

    // Verdict
    judge(partial_rows == 0, "rows", $sformatf("%0d rows neither 0x00 nor 0xff, first %s",
                                               partial_rows, first_partial));
    judge(rows_before > 0 && skew_before == 0, "aligned before the drop",
          $sformatf("%0d of %0d rows out of step, first %s", skew_before, rows_before, first_skew));
    judge(skew_after == 0, "aligned after the drop",
          $sformatf("%0d of %0d rows out of step, first %s", skew_after, rows_after, first_skew));
    judge(rows_window * 10 >= 9 * int'((end_time - window_start) / in_period) && skew_window == 0,
          "delivery at the end",
          $sformatf("%0d rows in the last %0.0f ns (%0d ingress cycles), %0d out of step",
                    rows_window, end_time - window_start, int'((end_time - window_start) / in_period),
                    skew_window));

    // A converter port written while the converter is active is not seen
    // until the converter is inactive, so the map stays legal
    ring_write(CONV_BASE + 12'd1, conv_word(2, 0, 1'b1));
    ring_cycles(10);
    ring_read(STATUS_WORD, value, answered);
    judge(answered && value[16] === 1'b0, "converter port held while active",
          $sformatf("STATUS %s, bit 16 clear expected", hex(value)));
    ring_write(CONV_BASE + 12'd1, conv_word(1, 0, 1'b1));

    // Ingress port 1 disabled under the running egress port: converter 1
    // leaves the group while the map names it, so the map is flagged
    ring_write(IN_PORT_BASE + 12'd1, port_word(1, 0, 1'b0));
    ring_cycles(10);
    ring_read(STATUS_WORD, value, answered);
    judge(answered && value[16] === 1'b1, "map flagged after ingress port 1 is disabled",
          $sformatf("STATUS %s, bit 16 expected", hex(value)));
  endtask

  // ====================================================================
  // Case 3: ring reset under running ports
  // ====================================================================
  task automatic run_ring_resets();
    logic [31:0] row;
    int          resets;
    int          hold;
    int          wanted;
    realtime     started;

    if (!$value$plusargs("resets=%d", resets))
      resets = 200;
    in_length[0]  = 7;
    emb_frames[0] = 4;
    conv_port[0]  = 0;
    feed[0]       = 1'b1;
    for (int phase = 0; phase < 7; phase++) begin
      row = 32'h8888_8888 & ~(32'hf << (4 * phase));
      write_in_map(0, phase, row);
      ring_write(12'(OUT_MAP_BASE + phase), row);
    end
    out_check = 1'b1;

    for (int round = 0; round <= resets; round++) begin

      // Control words, egress last
      write_controls('{IN_PORT_BASE, CONV_BASE, OUT_PORT_BASE},
                     '{port_word(7, 0, 1'b1), conv_word(0, 0, 1'b1), port_word(7, 0, 1'b1)});
      round_frames = 0;
      started      = $realtime;
      wanted       = 1 + draw(6);
      while (round_frames < wanted && $realtime - started < 1000.0)
        @(negedge out_clk);
      if (round_frames < wanted) begin
        judge(1'b0, "restart", $sformatf("round %0d: %0d frames within 1000 ns of the enable",
                                         round, round_frames));
        return;
      end
      if (round == resets)
        break;

      // Reset at a drawn offset inside the frame, held one to three ring cycles
      out_cycles(draw(7));
      #(0.001 * draw(640));
      hold = 1 + draw(3);
      ring_rst_n = 1'b0;
      #(hold * RING_PERIOD + 0.001 * draw(4000));
      ring_rst_n = 1'b1;
      ring_cycles(4);
      if (round_errors > 0) begin
        bad_rounds++;
        if (bad_rounds <= 8)
          bad_round_list = {bad_round_list, $sformatf(" %0d (%0d cycles)", round_number, hold)};
      end
      round_errors = 0;
      round_number++;
    end
    out_cycles(20);
    out_check = 1'b0;

    // Verdict
    note($sformatf("%0d ring resets in %0.0f ns, %0d frames started, %0d whole, %0d abandoned",
                   round_number, $realtime, frames_total, frames_whole, frames_cut));
    judge(pattern_errors == 0, "frame rows",
          $sformatf("%0d bad rows in %0d of %0d resets, first %s; first rounds:%s", pattern_errors,
                    bad_rounds, round_number, first_pattern, bad_round_list));
  endtask

  // ====================================================================
  // Case 4: STATUS after power-up with ring_clk started late
  // ====================================================================
  task automatic read_status(output logic [31:0] value, output bit answered);
    ring_read(STATUS_WORD, value, answered);
  endtask

  // All eight converters on ingress port 1, one slot each, in the group
  // of egress port 3, whose map names none of them. The port reads none,
  // so each marker ends in one overflow of every converter 1,024 cycles
  // later, and every overflow bit must be set.
  task automatic overflow_round(int count, int round);
    logic [31:0] value;
    bit          answered;
    string       label;
    logic [11:0] address [$];
    logic [31:0] word [$];

    label = $sformatf("overflow round %0d", round);
    address = '{IN_PORT_BASE + 12'd1};
    word    = '{port_word(1, 0, 1'b1)};
    for (int c = 0; c < 8; c++) begin
      address.push_back(CONV_BASE + 12'(c));
      word.push_back(conv_word(1, 3, 1'b1));
    end
    address.push_back(OUT_PORT_BASE + 12'd3);
    word.push_back(port_word(1, 0, 1'b1));
    write_controls(address, word);
    in_cycles(300);
    for (int k = 0; k < count; k++) begin
      @(negedge in_clk);
      emb_request[1] = 1'b1;
      in_cycles(1300);
    end

    read_status(value, answered);
    judge(answered && value[7:0] === 8'hff, $sformatf("%s, %0d overflows", label, count),
          $sformatf("STATUS %s, overflow 0xff expected", hex(value)));
    ring_write(STATUS_WORD, 32'h0000_00ff);
    read_status(value, answered);
    judge(answered && value[7:0] === 8'h00, $sformatf("%s, cleared", label),
          $sformatf("STATUS %s after writing 1 to bits 0 to 7", hex(value)));

    ring_write(OUT_PORT_BASE + 3, 32'h0);
    for (int c = 0; c < 8; c++)
      ring_write(CONV_BASE + 12'(c), 32'h0);
    ring_write(IN_PORT_BASE + 1, 32'h0);
    in_cycles(100);

    @(negedge in_clk);
    in_rst_n = 1'b0;
    in_cycles(5 + draw(20));
    #(0.001 * draw(600));
    in_rst_n = 1'b1;
    ring_cycles(20);
    read_status(value, answered);
    judge(answered && value[7:0] === 8'h00, $sformatf("%s, ingress reset", label),
          $sformatf("STATUS %s after in_rst_n alone", hex(value)));
  endtask

  // ====================================================================
  // Case 5: converter ports held while the converters are active
  // ====================================================================
  // All eight converters on ingress port 1, one slot each in the map of
  // egress port 3. Each converter's ports are written in turn while it is
  // active. The fast domains keep the old ports until it is inactive, so
  // the map must stay legal.
  task automatic run_held_ports();
    logic [31:0] value;
    bit          answered;
    logic [11:0] address [$];
    logic [31:0] word [$];
    int          flagged;
    string       first_flag;

    in_length[1] = 1;
    feed[1]      = 1'b1;
    for (int c = 0; c < 8; c++)
      conv_port[c] = 1;
    write_in_map(1, 0, 32'hfedc_ba98);
    ring_write(OUT_MAP_BASE + 32 * 3, 32'hfedc_ba98);
    address = '{IN_PORT_BASE + 12'd1};
    word    = '{port_word(1, 0, 1'b1)};
    for (int c = 0; c < 8; c++) begin
      address.push_back(CONV_BASE + 12'(c));
      word.push_back(conv_word(1, 3, 1'b1));
    end
    address.push_back(OUT_PORT_BASE + 12'd3);
    word.push_back(port_word(1, 0, 1'b1));
    write_controls(address, word);
    ring_cycles(20);
    read_status(value, answered);
    judge(answered && value[19] === 1'b0, "map legal before the writes",
          $sformatf("STATUS %s, bit 19 clear expected", hex(value)));

    flagged    = 0;
    first_flag = "";
    for (int c = 0; c < 8; c++) begin
      ring_write(CONV_BASE + 12'(c), conv_word(2, 2, 1'b1));
      ring_cycles(10);
      read_status(value, answered);
      if (!answered || value[19] !== 1'b0) begin
        flagged++;
        if (first_flag == "")
          first_flag = $sformatf("converter %0d, STATUS %s", c, hex(value));
      end
      ring_write(CONV_BASE + 12'(c), conv_word(1, 3, 1'b1));
      ring_cycles(10);
    end
    judge(flagged == 0, "converter ports held while active",
          $sformatf("the map of port 3 flagged after %0d of 8 writes, first %s", flagged, first_flag));
  endtask

  // ====================================================================
  // Case 6: an overflow shortly before an ingress reset
  // ====================================================================
  // Converter 0 takes all eight slots of ingress port 0 in every cycle,
  // and egress port 0 reads four, so the FIFO overflows about 180 ns after
  // each start and the group is flushed. When the egress port goes idle
  // for the flush, in_rst_n falls 0 to 4 ns later for 2 to 6 in_clk
  // cycles, with every clock running. The source pauses through the reset
  // and the STATUS read and clear that follow, and restarts after them.
  // Each overflow must be in STATUS (interface, section 2.2).
  localparam int OVERFLOW_ROUNDS = 48;

  bit      idle_watch  = 1'b0;
  int      busy_cycles = 0;
  int      idle_count  = 0;

  always @(negedge out_clk) begin
    if (!idle_watch) begin
      busy_cycles = 0;
    end else if (out_valid[7:0] !== 8'h00) begin
      busy_cycles++;
    end else begin
      if (busy_cycles >= 50)
        idle_count++;
      busy_cycles = 0;
    end
  end

  // The traffic of cases 6 and 7; the maps keep their values through a
  // ring reset, and the control registers are written again after one
  task automatic overflow_maps();
    in_length[0]  = 1;
    emb_frames[0] = 4;
    conv_port[0]  = 0;
    write_in_map(0, 0, 32'h8888_8888);
    ring_write(OUT_MAP_BASE, 32'h0000_8888);
  endtask

  task automatic overflow_controls();
    write_controls('{IN_PORT_BASE, CONV_BASE, OUT_PORT_BASE},
                   '{port_word(1, 0, 1'b1), conv_word(0, 0, 1'b1), port_word(1, 0, 1'b1)});
  endtask

  // The source runs until egress port 0 goes idle for a flush; 0 when it
  // does not within 3000 ns
  task automatic overflow_flush(int round, output bit flushed);
    int      idle_before;
    realtime deadline;
    idle_before = idle_count;
    deadline    = $realtime + 3000.0;
    feed[0]     = 1'b1;
    idle_watch  = 1'b1;
    while (idle_count == idle_before && $realtime < deadline)
      @(negedge out_clk);
    idle_watch = 1'b0;
    flushed    = idle_count != idle_before;
    if (!flushed)
      note($sformatf("round %0d: no flush of egress port 0 within 3000 ns", round));
  endtask

  task automatic run_overflow_reset();
    logic [31:0] value;
    bit          answered;
    bit          flushed;
    int          seen;
    int          lost;
    int          uncleared;
    int          hold_cycles;
    realtime     idle_at;
    realtime     reset_at;
    string       first_lost;

    overflow_maps();
    overflow_controls();
    ring_write(STATUS_WORD, 32'h0000_00ff);

    seen       = 0;
    lost       = 0;
    uncleared  = 0;
    first_lost = "";
    for (int round = 0; round < OVERFLOW_ROUNDS; round++) begin
      overflow_flush(round, flushed);
      if (!flushed)
        break;
      seen++;
      idle_at = $realtime;

      // The ingress reset, 0 to 4 ns after the port went idle
      #(0.001 * draw(4001));
      reset_at    = $realtime;
      hold_cycles = 2 + draw(5);
      in_rst_n    = 1'b0;
      feed[0]     = 1'b0;
      in_cycles(hold_cycles);
      in_rst_n    = 1'b1;

      #80.0;
      read_status(value, answered);
      if (!answered || value[0] !== 1'b1) begin
        lost++;
        if (first_lost == "")
          first_lost = $sformatf("round %0d: port idle at %0.3f ns, in_rst_n low at %0.3f ns for %0d cycles, STATUS %s",
                                 round, idle_at, reset_at, hold_cycles, answered ? hex(value) : "not answered");
      end
      ring_write(STATUS_WORD, 32'h0000_0001);
      read_status(value, answered);
      if (!answered || value[0] !== 1'b0)
        uncleared++;
    end

    judge(seen == OVERFLOW_ROUNDS, "overflows",
          $sformatf("%0d of %0d rounds ended in a flush", seen, OVERFLOW_ROUNDS));
    judge(seen > 0 && lost == 0, "every overflow before an ingress reset in STATUS",
          $sformatf("%0d of %0d overflows not reported, first %s", lost, seen, first_lost));
    judge(uncleared == 0, "STATUS cleared before each overflow",
          $sformatf("bit 0 still set after its clear in %0d of %0d rounds", uncleared, seen));
  endtask

  // ====================================================================
  // Case 7: an overflow shortly before a ring reset
  // ====================================================================
  // The traffic of case 6. When egress port 0 goes idle for the flush,
  // ring_rst_n falls 0 to 12 ns later for three ring_clk cycles, so the
  // ring node has taken the overflow's request in some rounds and not in
  // others. The ring reset clears STATUS, and the overflow before it must
  // not be counted after it (specification, section 3.2): STATUS reads 0
  // after the reset. The control registers are written again after each
  // reset; the maps keep their values.
  localparam int RING_RESET_ROUNDS = 16;

  task automatic run_overflow_ring_reset();
    logic [31:0] value;
    bit          answered;
    bit          flushed;
    int          seen;
    int          counted;
    realtime     idle_at;
    realtime     reset_at;
    string       first_counted;

    overflow_maps();
    seen          = 0;
    counted       = 0;
    first_counted = "";
    for (int round = 0; round < RING_RESET_ROUNDS; round++) begin
      overflow_controls();
      ring_write(STATUS_WORD, 32'h0000_00ff);
      overflow_flush(round, flushed);
      if (!flushed)
        break;
      seen++;
      idle_at = $realtime;

      #(0.001 * draw(12001));
      reset_at   = $realtime;
      ring_rst_n = 1'b0;
      feed[0]    = 1'b0;
      ring_cycles(3);
      ring_rst_n = 1'b1;
      ring_cycles(10);

      read_status(value, answered);
      if (!answered || value[7:0] !== 8'h00) begin
        counted++;
        if (first_counted == "")
          first_counted = $sformatf("round %0d: port idle at %0.3f ns, ring_rst_n low at %0.3f ns, STATUS %s",
                                    round, idle_at, reset_at, answered ? hex(value) : "not answered");
      end
    end

    judge(seen == RING_RESET_ROUNDS, "overflows",
          $sformatf("%0d of %0d rounds ended in a flush", seen, RING_RESET_ROUNDS));
    judge(seen > 0 && counted == 0, "no overflow before a ring reset in STATUS after it",
          $sformatf("STATUS not 0 after %0d of %0d ring resets, first %s", counted, seen, first_counted));
  endtask

  task automatic run_power_up();
    logic [31:0] value;
    bit          answered;

    // Fast resets first, then the ring reset, then ring_clk
    #20.0  in_rst_n   = 1'b1;
    #3.3   out_rst_n  = 1'b1;
    #4.1   ring_rst_n = 1'b1;
    #4.6   ring_running = 1'b1;
    note($sformatf("ring_rst_n rose at 27.400 ns, ring_clk starts at %0.3f ns", $realtime + RING_PERIOD / 2.0));

    // Header driven after the third edge, so the fourth edge takes it
    wait (ring_edges == 2);
    @(negedge ring_clk);
    ring_output.delete();
    ring_queue.push_back({2'b01, 6'd0, 12'd0, STATUS_WORD});
    ring_queue.push_back(32'h0);
    ring_cycles(5);
    answered = ring_answer(STATUS_WORD, value);
    judge(answered && value === 32'h0, "power-up STATUS",
          answered ? $sformatf("STATUS %s at the read from the fourth ring_clk edge", hex(value)) :
                     "no response to the STATUS read");

    // Every reset again with ring_clk running, so that what the power-up
    // left behind cannot mask the overflow rounds
    in_rst_n   = 1'b0;
    out_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(3);
    release_resets();

    // Real overflows, cleared, then the ingress reset alone
    in_length[1]   = 1;
    emb_frames[1]  = 0;
    for (int c = 0; c < 8; c++)
      conv_port[c] = 1;
    feed[1]        = 1'b1;
    write_in_map(1, 0, 32'hfedc_ba98);
    ring_write(OUT_MAP_BASE + 32 * 3, 32'h0000_0000);
    overflow_round(1, 1);
    overflow_round(1, 2);
    overflow_round(2, 3);
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================
  // The resets stand high for the first 100 ps and then fall, so that each
  // asynchronous reset sees an edge. A two-state simulation starts them at
  // 0, where a reset held from time 0 would never act.
  initial begin
    in_rst_n   = 1'b1;
    out_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    in_rst_n   = 1'b0;
    out_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    realtime limit;

    if (!$value$plusargs("case=%d", case_number))
      case_number = 0;
    if (!$value$plusargs("in_period_ps=%d", in_period_ps))
      in_period_ps = 666;
    if (!$value$plusargs("out_period_ps=%d", out_period_ps))
      out_period_ps = 640;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    in_period  = 0.001 * in_period_ps;
    out_period = 0.001 * out_period_ps;
    $display("REPAIR RUN case %0d in_clk %0d ps out_clk %0d ps seed %0d", case_number, in_period_ps,
             out_period_ps, seed);

    for (int p = 0; p < 4; p++) begin
      for (int phase = 0; phase < 32; phase++)
        in_map_image[p][phase] = '0;
      in_length[p]   = 1;
      emb_frames[p]  = 0;
      feed[p]        = 1'b0;
      link_down[p]   = 1'b0;
      emb_request[p] = 1'b0;
      in_phase[p]    = 0;
      in_frames[p]   = 0;
    end
    for (int c = 0; c < 8; c++) begin
      conv_port[c] = -1;
      sent[c]      = 0;
    end

    fast_clocks();
    ring_clock();
    limit = (case_number == 3) ? 150000.0 : (case_number >= 6) ? 60000.0 : 20000.0;
    fork
      begin
        #(limit);
        judge(1'b0, "watchdog", $sformatf("case %0d still running at %0.0f ns", case_number, limit));
        report_end();
        $finish;
      end
    join_none

    if (case_number != 4) begin
      ring_running = 1'b1;
      release_resets();
    end
    case (case_number)
      1: run_release_depth();
      2: run_link_drop();
      3: run_ring_resets();
      4: run_power_up();
      5: run_held_ports();
      6: run_overflow_reset();
      7: run_overflow_ring_reset();
      default: judge(1'b0, "setup", $sformatf("no case %0d", case_number));
    endcase

    report_end();
    $finish;
  end

endmodule
