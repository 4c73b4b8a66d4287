// ----------------------------------------------------------------------
// frame_scheduler.sv
// Plans egress frames and bank reads
// ----------------------------------------------------------------------
module frame_scheduler #(
  parameter int CONVERTERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // configuration
  input  logic [4*32*32-1:0]        out_map,
  input  logic [3:0]                in_port_enable,
  input  logic [3:0]                out_port_enable,
  input  logic [4*5-1:0]            out_frame_len,
  input  logic [4*10-1:0]           out_release,
  input  logic [CONVERTERS-1:0]     conv_enable,
  input  logic [2*CONVERTERS-1:0]   conv_in_port,
  input  logic [2*CONVERTERS-1:0]   conv_out_port,

  // pointers and flush handshake
  input  logic [8*CONVERTERS-1:0]   wr_ptr_gray,
  input  logic [CONVERTERS-1:0]     in_flush_req,
  output logic [8*CONVERTERS-1:0]   rd_ptr_gray,
  output logic [CONVERTERS-1:0]     out_flush_need,
  output logic [CONVERTERS-1:0]     out_flush_ack,

  // bank reads
  output logic [2*CONVERTERS-1:0]   bank_ren,
  output logic [14*CONVERTERS-1:0]  bank_raddr,
  output logic [8*CONVERTERS-1:0]   lane_carry,

  // slot plan
  output logic [191:0]              lane_sel,
  output logic [31:0]               slot_valid,
  output logic [3:0]                frame_start,

  output logic [3:0]                map_illegal
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------
  localparam int PORTS        = 4;
  localparam int SLOTS        = 8;
  localparam int PHASES       = 32;
  localparam int NAMES        = 8;
  localparam int GROUPS       = 4;
  localparam int GROUP_PHASES = PHASES / GROUPS;

  // Largest start threshold that the pointer loop allows (specification,
  // section "Sizes")
  localparam logic [10:0] START_LIMIT = 11'd896;

  typedef enum logic [1:0] {
    PORT_OFF,
    PORT_WALK,
    PORT_CHECK,
    PORT_RUN
  } port_state_t;

  // ----------------------------------------------------------------------
  // Crossings
  // ----------------------------------------------------------------------
  logic [8*CONVERTERS-1:0] write_gray;
  logic [CONVERTERS-1:0]   flush_seen;
  logic [CONVERTERS-1:0]   converter_enable;
  logic [PORTS-1:0]        in_enable;
  logic [PORTS-1:0]        out_enable;

  gray_sync #(
    .WIDTH (8*CONVERTERS)
  ) u_write_pointer (
    .clk (clk),
    .d   (wr_ptr_gray),
    .q   (write_gray)
  );

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_converter_sync
    sync_cell u_flush (
      .clk (clk),
      .d   (in_flush_req[c]),
      .q   (flush_seen[c])
    );

    sync_cell u_enable (
      .clk (clk),
      .d   (conv_enable[c]),
      .q   (converter_enable[c])
    );
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_port_sync
    sync_cell u_in_enable (
      .clk (clk),
      .d   (in_port_enable[q]),
      .q   (in_enable[q])
    );

    sync_cell u_out_enable (
      .clk (clk),
      .d   (out_port_enable[q]),
      .q   (out_enable[q])
    );
  end

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------
  port_state_t      port_state     [PORTS];
  logic [4:0]       fetch_phase    [PORTS];
  logic [31:0]      fetch_line     [PORTS];
  logic [PORTS-1:0] fetch_last;
  logic [31:0]      partial_next   [PORTS][GROUPS];
  logic [31:0]      partial_row    [PORTS][GROUPS];
  logic [31:0]      resume_row     [PORTS];
  logic [PORTS-1:0] advanced;
  logic             partial_first  [PORTS];
  logic             partial_last   [PORTS];
  logic [31:0]      row_word       [PORTS];
  logic [31:0]      row_next       [PORTS];
  logic             row_first      [PORTS];
  logic             row_last       [PORTS];
  logic             plan_first     [PORTS];
  logic             plan_last      [PORTS];
  logic [SLOTS-1:0] plan_valid     [PORTS];
  logic [2:0]       plan_converter [PORTS][SLOTS];
  logic [2:0]       plan_rank      [PORTS][SLOTS];
  logic [NAMES-1:0] plan_present   [PORTS];
  logic             walk_started   [PORTS];
  logic [NAMES-1:0] named          [PORTS];

  logic [SLOTS-1:0] row_match      [PORTS][NAMES];
  logic [2:0]       row_rank       [PORTS][SLOTS];
  logic [NAMES-1:0] row_present    [PORTS];
  logic [NAMES-1:0] member         [PORTS];
  logic [NAMES-1:0] assigned       [PORTS];
  logic [4:0]       frame_length   [PORTS];
  logic [9:0]       port_depth     [PORTS];
  logic [PORTS-1:0] ingress_line   [CONVERTERS];
  logic [PORTS-1:0] egress_line    [CONVERTERS];
  logic [PORTS-1:0] running;
  logic [PORTS-1:0] walking;
  logic [PORTS-1:0] walk_active;
  logic [PORTS-1:0] walk_first;
  logic [PORTS-1:0] walk_done;
  logic [PORTS-1:0] illegal_now;
  logic [PORTS-1:0] group_halt;
  logic [PORTS-1:0] group_ready;
  logic [PORTS-1:0] issue;
  logic [PORTS-1:0] abandon;
  logic [PORTS-1:0] enter_walk;
  logic [PORTS-1:0] advance;
  logic [PORTS-1:0] waiting;

  logic [NAMES-1:0] active;
  logic [NAMES-1:0] flushing;
  logic [NAMES-1:0] usable;
  logic [2:0]       read_low       [NAMES];

  logic [3:0]       converter_samples [CONVERTERS];
  logic [3:0]       ahead_samples     [CONVERTERS];
  logic [8:0]       sample_total      [CONVERTERS];
  logic [9:0]       release_depth     [CONVERTERS];
  logic [10:0]      threshold         [CONVERTERS];
  logic [10:0]      read_sample       [CONVERTERS];
  logic [7:0]       write_pairs       [CONVERTERS];
  logic [10:0]      available         [CONVERTERS];
  logic [CONVERTERS-1:0] flush_ack;
  logic [CONVERTERS-1:0] flush_need;
  logic [CONVERTERS-1:0] flush_prior;
  logic [CONVERTERS-1:0] blocked;

  // ----------------------------------------------------------------------
  // Converter activity
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      for (int c = 0; c < CONVERTERS; c++) begin
        active[c] <= converter_enable[c] & |(in_enable & ingress_line[c]) & |(out_enable & egress_line[c]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Held configuration
  // ----------------------------------------------------------------------
  // Local copies load only while their port's synchronized enable is clear,
  // or while their converter is inactive. A ring reset clears the fields
  // and the enables on one ring_clk edge, and the copies hold until the
  // enables have crossed.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (!out_enable[q]) begin
        frame_length[q] <= out_frame_len[5*q +: 5];
        port_depth[q] <= out_release[10*q +: 10];
      end
    end
    for (int c = 0; c < CONVERTERS; c++) begin
      if (!active[c]) begin
        ingress_line[c] <= 4'd1 << conv_in_port[2*c +: 2];
        egress_line[c] <= 4'd1 << conv_out_port[2*c +: 2];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      assigned[q] = '0;
      for (int c = 0; c < CONVERTERS; c++) begin
        assigned[q][c] = egress_line[c][q];
      end
      member[q] = assigned[q] & active;
    end
  end

  // ----------------------------------------------------------------------
  // Row decode
  // ----------------------------------------------------------------------
  // Ranks and per-converter counts come from the row register, one cycle
  // ahead of the phase that uses them.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int n = 0; n < NAMES; n++) begin
        for (int s = 0; s < SLOTS; s++) begin
          row_match[q][n][s] = row_word[q][4*s+3] & (row_word[q][4*s +: 3] == 3'(n));
        end
        row_present[q][n] = |row_match[q][n];
      end

      for (int s = 0; s < SLOTS; s++) begin
        row_rank[q][s] = '0;
        for (int t = 0; t < s; t++) begin
          if (row_word[q][4*t+3] && row_word[q][4*t +: 3] == row_word[q][4*s +: 3]) begin
            row_rank[q][s] = row_rank[q][s] + 3'd1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port control
  // ----------------------------------------------------------------------
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      running[q] = (port_state[q] == PORT_RUN);
      walking[q] = (port_state[q] == PORT_WALK);
      walk_active[q] = walking[q] & (plan_first[q] | walk_started[q]);
      walk_first[q] = walking[q] & plan_first[q] & ~walk_started[q];
      walk_done[q] = walk_active[q] & plan_last[q];

      illegal_now[q] = |(named[q] & ~member[q]);
      // The halt takes the registered block, one cycle after the request is
      // seen. The words read in that cycle are still whole, since the
      // ingress side waits for the answer before it clears its pointer.
      group_halt[q] = |(member[q] & NAMES'(blocked));
      group_ready[q] = &(~member[q] | usable);
      issue[q] = running[q] & ~illegal_now[q] & ~group_halt[q] & (~plan_first[q] | group_ready[q]);
      abandon[q] = running[q] & ~plan_first[q] & (illegal_now[q] | group_halt[q]);

      enter_walk[q] = out_enable[q] & ((port_state[q] == PORT_OFF) | abandon[q]);
      advance[q] = walking[q] | issue[q];
      waiting[q] = (running[q] | (port_state[q] == PORT_CHECK)) & plan_first[q];
    end
  end

  // The check cycle after a walk lets the start thresholds settle from the
  // last sample totals before the port can start a frame.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (!rst_n) begin
        port_state[q] <= PORT_OFF;
      end else if (!out_enable[q]) begin
        port_state[q] <= PORT_OFF;
      end else if (enter_walk[q]) begin
        port_state[q] <= PORT_WALK;
      end else if (walk_done[q]) begin
        port_state[q] <= PORT_CHECK;
      end else if (port_state[q] == PORT_CHECK) begin
        port_state[q] <= PORT_RUN;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Phase pipeline
  // ----------------------------------------------------------------------
  logic [31:0] map_row [PORTS][PHASES];

  for (genvar q = 0; q < PORTS; q++) begin : g_port_rows
    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      assign map_row[q][p] = out_map[(q*PHASES+p)*32 +: 32];
    end
  end

  // The fetch, partial, row and plan stages hold phases p+3, p+2, p+1 and
  // p, and move together. A walk of len+3 steps leaves them primed at
  // phases 3, 2, 1, 0. The row select is split in two registered steps
  // (8:1 within each group of phases, then 4:1), because the map registers
  // are spread over the die. Only the group holding the phase gives a
  // nonzero partial row.
  //
  // The partial rows follow the fetch phase without a load enable, which
  // keeps them off the late advance, so they are right only after a cycle
  // that advanced. A port stalls only at phase 0 (waiting to start, or
  // after its walk), and after a stall the row stage takes phase 2 of the
  // frame straight from the map.
  // The resume select is registered from the held length, which changes
  // only while the port is disabled, so only a flop drives its fanout.
  logic [PORTS-1:0] resume_first;

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      resume_first[q] <= frame_length[q] <= 5'd1;
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_resume
    assign resume_row[q] = resume_first[q] ? map_row[q][0] : map_row[q][2];
    assign fetch_last[q] = fetch_phase[q] == frame_length[q];
  end

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_next[q][g] = '0;
        for (int k = 0; k < GROUP_PHASES; k++) begin
          partial_next[q][g] = partial_next[q][g] | (map_row[q][GROUP_PHASES*g+k] & {32{fetch_line[q][GROUP_PHASES*g+k]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    advanced <= advance;
    partial_row <= partial_next;
  end

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      if (advanced[q]) begin
        row_next[q] = partial_row[q][0] | partial_row[q][1] | partial_row[q][2] | partial_row[q][3];
      end else begin
        row_next[q] = resume_row[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (enter_walk[q]) begin
        fetch_phase[q] <= '0;
        fetch_line[q] <= 32'd1;
        partial_first[q] <= 1'b0;
        partial_last[q] <= 1'b0;
        row_first[q] <= 1'b0;
        row_last[q] <= 1'b0;
        plan_first[q] <= 1'b0;
        plan_last[q] <= 1'b0;
        walk_started[q] <= 1'b0;
      end else if (advance[q]) begin
        if (fetch_last[q]) begin
          fetch_phase[q] <= '0;
          fetch_line[q] <= 32'd1;
        end else begin
          fetch_phase[q] <= fetch_phase[q] + 5'd1;
          fetch_line[q] <= {fetch_line[q][30:0], fetch_line[q][31]};
        end
        partial_first[q] <= fetch_phase[q] == 5'd0;
        partial_last[q] <= fetch_last[q];

        row_word[q] <= row_next[q];
        row_first[q] <= partial_first[q];
        row_last[q] <= partial_last[q];

        plan_first[q] <= row_first[q];
        plan_last[q] <= row_last[q];
        plan_present[q] <= row_present[q];
        walk_started[q] <= walk_active[q] & ~walk_done[q];
        for (int s = 0; s < SLOTS; s++) begin
          plan_valid[q][s] <= row_word[q][4*s+3];
          plan_converter[q][s] <= row_word[q][4*s +: 3];
          plan_rank[q][s] <= row_rank[q][s];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Map walk and legality
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (walk_active[q]) begin
        named[q] <= (walk_first[q] ? '0 : named[q]) | plan_present[q];
      end
    end
  end

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_walk
    logic [PORTS-1:0] port_line;
    logic             port_advance;
    logic             port_walk_active;
    logic             port_walk_first;
    logic [SLOTS-1:0] match;
    logic [9:0]       port_release;
    logic [3:0]       count;
    logic [31:0]      ahead_row;
    logic [31:0]      resume_pick;
    logic [3:0]       fetched_count;
    logic [3:0]       resume_count;
    logic [3:0]       ahead_count;

    assign port_line = egress_line[c];
    assign port_advance = |(advance & port_line);
    assign port_walk_active = |(walk_active & port_line);
    assign port_walk_first = |(walk_first & port_line);

    always_comb begin
      match = '0;
      port_release = '0;
      for (int q = 0; q < PORTS; q++) begin
        match = match | (row_match[q][c] & {SLOTS{port_line[q]}});
        port_release = port_release | (port_depth[q] & {10{port_line[q]}});
      end
      count = '0;
      for (int s = 0; s < SLOTS; s++) begin
        count = count + 4'(match[s]);
      end
    end

    // Samples of the phase after the plan stage, counted from the row
    // entering the row stage, so that the read-ahead starts from
    // registers. Both sources are counted before the late select, and the
    // resumed row is held data.
    always_comb begin
      ahead_row = '0;
      resume_pick = '0;
      for (int q = 0; q < PORTS; q++) begin
        for (int g = 0; g < GROUPS; g++) begin
          ahead_row = ahead_row | (partial_row[q][g] & {32{port_line[q]}});
        end
        resume_pick = resume_pick | (resume_row[q] & {32{port_line[q]}});
      end
      fetched_count = '0;
      resume_count = '0;
      for (int s = 0; s < SLOTS; s++) begin
        fetched_count = fetched_count + 4'(ahead_row[4*s+3] && ahead_row[4*s +: 3] == 3'(c));
        resume_count = resume_count + 4'(resume_pick[4*s+3] && resume_pick[4*s +: 3] == 3'(c));
      end
      ahead_count = (|(advanced & port_line)) ? fetched_count : resume_count;
    end

    // The release depth is held data, taken a cycle early so that the
    // port select stays off the threshold adder.
    always_ff @(posedge clk) begin
      release_depth[c] <= port_release;
    end

    // The first step of a walk only picks the result, so both sums are
    // formed from registers.
    always_ff @(posedge clk) begin
      if (port_advance) begin
        converter_samples[c] <= count;
        ahead_samples[c] <= ahead_count;
      end
      if (port_walk_active) begin
        if (port_walk_first) begin
          sample_total[c] <= 9'(converter_samples[c]);
        end else begin
          sample_total[c] <= sample_total[c] + 9'(converter_samples[c]);
        end
      end
    end

    // Sample totals change only during a walk, so the threshold follows
    // them without a load enable and is settled before the port runs. The
    // limit keeps the fill that a start lets build up within the FIFO.
    logic [10:0] start_sum;

    assign start_sum = 11'(release_depth[c]) + 11'(sample_total[c]);

    always_ff @(posedge clk) begin
      threshold[c] <= (start_sum > START_LIMIT) ? START_LIMIT : start_sum;
    end
  end

  // ----------------------------------------------------------------------
  // Converter read side
  // ----------------------------------------------------------------------
  // A phase of k samples from residue x spans three frames when x + k > 8.
  // A count is at most 8, so the test decodes it per residue instead of
  // adding, which keeps an adder off the read-ahead enables.
  function automatic logic spans_three(input logic [1:0] residue, input logic [3:0] count);
    case (residue)
      2'd1:    spans_three = count[3];
      2'd2:    spans_three = count[3] | (count[2:0] == 3'd7);
      2'd3:    spans_three = count[3] | (count[2] & count[1]);
      default: spans_three = 1'b0;
    endcase
  endfunction

  always_comb begin
    flushing = '0;
    usable = '1;
    for (int c = 0; c < CONVERTERS; c++) begin
      flushing[c] = flush_seen[c] | flush_ack[c] | flush_need[c];
      usable[c] = ~blocked[c] & (available[c] >= threshold[c]);
    end
  end

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_read
    logic        reading;
    logic        crossing;
    logic        three_now;
    logic        three_ahead;
    logic        idle_ahead;
    logic [1:0]  ahead_start;
    logic [1:0]  ahead_bank;
    logic [6:0]  pair_next;
    logic [10:0] read_next;
    logic [10:0] available_idle;
    logic [10:0] available_read;
    logic [10:0] write_sample;
    logic [7:0]  read_pairs;
    logic [7:0]  pair_binary;

    assign reading = |(issue & egress_line[c]);
    assign read_next = read_sample[c] + 11'(converter_samples[c]);
    assign crossing = ({2'b00, read_sample[c][1:0]} + converter_samples[c]) > 4'd4;

    // read-ahead
    // A phase that spans three frames takes its first word from the carry
    // of the previous cycle's read and reads the third word from the same
    // bank. That read is the preceding phase's own last word, or an extra
    // read where the preceding phase has no sample of the converter. A
    // port waiting at phase 0 reads ahead in every cycle, since only the
    // issue cycle shows that the frame starts.
    assign three_now = spans_three(read_sample[c][1:0], converter_samples[c]);
    assign ahead_start = read_sample[c][1:0] + converter_samples[c][1:0];
    assign three_ahead = spans_three(ahead_start, ahead_samples[c]);
    assign ahead_bank = read_next[2] ? 2'b10 : 2'b01;
    assign idle_ahead = |(waiting & egress_line[c]) & ~flushing[c] & three_now;
    assign pair_next = read_sample[c][9:3] + 7'd1;
    assign write_sample = {write_pairs[c], 3'b000};
    assign read_pairs = read_sample[c][10:3];

    for (genvar i = 0; i < 8; i++) begin : g_binary
      assign pair_binary[i] = ^write_gray[8*c+7 : 8*c+i];
    end

    // flush handshake
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_ack[c] <= 1'b0;
        flush_need[c] <= 1'b1;
        flush_prior[c] <= 1'b1;
        blocked[c] <= 1'b1;
      end else begin
        flush_ack[c] <= flush_seen[c];
        flush_need[c] <= ~active[c] | (flush_need[c] & ~flush_seen[c]);
        flush_prior[c] <= flushing[c];
        blocked[c] <= flushing[c] | flush_prior[c];
      end
    end

    // read position
    // The read position and pointer have no reset. Only the answer to the
    // ingress request clears them, so an egress reset never moves a pointer
    // that the ingress side is using.
    always_ff @(posedge clk) begin
      if (flush_seen[c]) begin
        rd_ptr_gray[8*c +: 8] <= '0;
      end else begin
        rd_ptr_gray[8*c +: 8] <= read_pairs ^ (read_pairs >> 1);
      end
    end

    always_ff @(posedge clk) begin
      if (flush_seen[c]) begin
        read_sample[c] <= '0;
      end else if (rst_n && reading) begin
        read_sample[c] <= read_next;
      end
    end

    // Available samples pair the current read position with a write
    // pointer one cycle older, so a late pointer can only delay a start.
    assign available_idle = write_sample - read_sample[c];
    assign available_read = write_sample - read_sample[c] - 11'(converter_samples[c]);

    always_ff @(posedge clk) begin
      write_pairs[c] <= pair_binary;
      if (reading) begin
        available[c] <= available_read;
      end else begin
        available[c] <= available_idle;
      end
    end

    // bank reads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ren[2*c +: 2] <= '0;
        lane_carry[8*c +: 8] <= '0;
      end else if (reading) begin
        bank_ren[2*c] <= ((converter_samples[c] != 4'd0) & (~read_sample[c][2] | crossing)) | (three_ahead & ahead_bank[0]);
        bank_ren[2*c+1] <= ((converter_samples[c] != 4'd0) & (read_sample[c][2] | crossing)) | (three_ahead & ahead_bank[1]);
        for (int i = 0; i < 4; i++) begin
          lane_carry[8*c+i] <= three_now & ~read_sample[c][2] & (2'(i) >= read_sample[c][1:0]);
          lane_carry[8*c+4+i] <= three_now & read_sample[c][2] & (2'(i) >= read_sample[c][1:0]);
        end
      end else begin
        bank_ren[2*c] <= idle_ahead & ~read_sample[c][2];
        bank_ren[2*c+1] <= idle_ahead & read_sample[c][2];
        lane_carry[8*c +: 8] <= '0;
      end
    end

    // A three-frame phase reads its third word, the next pair, from the
    // bank of its first
    always_ff @(posedge clk) begin
      if (read_sample[c][2] | (reading & three_now)) begin
        bank_raddr[14*c +: 7] <= pair_next;
      end else begin
        bank_raddr[14*c +: 7] <= read_sample[c][9:3];
      end
      if (read_sample[c][2] & reading & three_now) begin
        bank_raddr[14*c+7 +: 7] <= pair_next;
      end else begin
        bank_raddr[14*c+7 +: 7] <= read_sample[c][9:3];
      end
    end
  end

  assign out_flush_ack = flush_ack;
  assign out_flush_need = flush_need;

  // ----------------------------------------------------------------------
  // Slot plan (E0)
  // ----------------------------------------------------------------------
  always_comb begin
    for (int n = 0; n < NAMES; n++) begin
      read_low[n] = '0;
    end
    for (int c = 0; c < CONVERTERS; c++) begin
      read_low[c] = read_sample[c][2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        lane_sel[6*(SLOTS*q+s) +: 6] <= {plan_converter[q][s], read_low[plan_converter[q][s]] + plan_rank[q][s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      frame_start <= '0;
      map_illegal <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        slot_valid[SLOTS*q +: SLOTS] <= {SLOTS{issue[q]}} & plan_valid[q];
        frame_start[q] <= issue[q] & plan_first[q];
        map_illegal[q] <= running[q] & illegal_now[q];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read alignment check
  // ----------------------------------------------------------------------
  // Every valid slot names a lane whose bank is read on the same edge, so
  // its word reaches the slot mux with the select three cycles later. A
  // carried lane takes its word from the read one edge earlier, which puts
  // five cycles between that read address and the port register.
  logic [2*NAMES-1:0] bank_read;
  logic [2*NAMES-1:0] bank_read_before;
  logic [8*NAMES-1:0] lane_carried;

  assign bank_read = (2*NAMES)'(bank_ren);
  assign lane_carried = (8*NAMES)'(lane_carry);

  always_ff @(posedge clk) begin
    bank_read_before <= bank_read;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int g = 0; g < 32; g++) begin
        if (lane_carried[lane_sel[6*g +: 6]]) begin
          assert (!slot_valid[g] || bank_read_before[{lane_sel[6*g+3 +: 3], lane_sel[6*g+2]}]);
        end else begin
          assert (!slot_valid[g] || bank_read[{lane_sel[6*g+3 +: 3], lane_sel[6*g+2]}]);
        end
      end
    end
  end

endmodule
