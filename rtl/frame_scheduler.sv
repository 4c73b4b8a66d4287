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

  // slot plan
  output logic [191:0]              lane_sel,
  output logic [31:0]               slot_valid,
  output logic [3:0]                frame_start,

  output logic [3:0]                map_illegal
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------
  localparam int PORTS  = 4;
  localparam int SLOTS  = 8;
  localparam int PHASES = 32;
  localparam int NAMES  = 8;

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
  logic [31:0]      row_word       [PORTS];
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
  logic             offset_error   [PORTS];

  logic [SLOTS-1:0] row_match      [PORTS][NAMES];
  logic [2:0]       row_rank       [PORTS][SLOTS];
  logic [NAMES-1:0] row_present    [PORTS];
  logic [NAMES-1:0] member         [PORTS];
  logic [NAMES-1:0] assigned       [PORTS];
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

  logic [NAMES-1:0] active;
  logic [NAMES-1:0] flushing;
  logic [NAMES-1:0] usable;
  logic [NAMES-1:0] offset_fault;
  logic [2:0]       read_low       [NAMES];

  logic [3:0]       converter_samples [CONVERTERS];
  logic [8:0]       sample_total      [CONVERTERS];
  logic [3:0]       offset_hazard     [CONVERTERS];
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
        active[c] <= converter_enable[c] & in_enable[conv_in_port[2*c +: 2]] & out_enable[conv_out_port[2*c +: 2]];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      assigned[q] = '0;
      for (int c = 0; c < CONVERTERS; c++) begin
        assigned[q][c] = (conv_out_port[2*c +: 2] == 2'(q));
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

      illegal_now[q] = offset_error[q] | (|(named[q] & ~member[q]));
      group_halt[q] = |(member[q] & flushing);
      group_ready[q] = &(~member[q] | usable);
      issue[q] = running[q] & ~illegal_now[q] & ~group_halt[q] & (~plan_first[q] | group_ready[q]);
      abandon[q] = running[q] & ~plan_first[q] & (illegal_now[q] | group_halt[q]);

      enter_walk[q] = out_enable[q] & ((port_state[q] == PORT_OFF) | abandon[q]);
      advance[q] = walking[q] | issue[q];
    end
  end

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

  // The fetch, row and plan stages hold phases p+2, p+1 and p, and move
  // together. A walk of len+2 steps leaves them primed at phases 2, 1, 0.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (enter_walk[q]) begin
        fetch_phase[q] <= '0;
        row_first[q] <= 1'b0;
        row_last[q] <= 1'b0;
        plan_first[q] <= 1'b0;
        plan_last[q] <= 1'b0;
        walk_started[q] <= 1'b0;
      end else if (advance[q]) begin
        if (fetch_phase[q] == out_frame_len[5*q +: 5]) begin
          fetch_phase[q] <= '0;
        end else begin
          fetch_phase[q] <= fetch_phase[q] + 5'd1;
        end
        row_word[q] <= map_row[q][fetch_phase[q]];
        row_first[q] <= (fetch_phase[q] == 5'd0);
        row_last[q] <= (fetch_phase[q] == out_frame_len[5*q +: 5]);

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
  always_comb begin
    offset_fault = '0;
    for (int c = 0; c < CONVERTERS; c++) begin
      offset_fault[c] = offset_hazard[c][0] | ((|offset_hazard[c][3:1]) & sample_total[c][0]) | (offset_hazard[c][2] & sample_total[c][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (walk_active[q]) begin
        named[q] <= (walk_first[q] ? '0 : named[q]) | plan_present[q];
      end
      if (port_state[q] == PORT_CHECK) begin
        offset_error[q] <= |(assigned[q] & offset_fault);
      end
    end
  end

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_walk
    logic [1:0] port;
    logic [8:0] total_base;
    logic [3:0] hazard_base;
    logic [3:0] hazard_residue;
    logic [3:0] hazard_offset;
    logic [3:0] count;

    assign port = conv_out_port[2*c +: 2];

    // Residue x of the start sample within its frame is unsafe when x + k > 8.
    assign hazard_residue[0] = 1'b0;
    assign hazard_residue[1] = (converter_samples[c] >= 4'd8);
    assign hazard_residue[2] = (converter_samples[c] >= 4'd7);
    assign hazard_residue[3] = (converter_samples[c] >= 4'd6);

    assign total_base = walk_first[port] ? '0 : sample_total[c];
    assign hazard_base = walk_first[port] ? '0 : offset_hazard[c];

    for (genvar o = 0; o < 4; o++) begin : g_offset
      assign hazard_offset[o] = hazard_residue[2'(o) + total_base[1:0]];
    end

    always_comb begin
      count = '0;
      for (int s = 0; s < SLOTS; s++) begin
        count = count + 4'(row_match[port][c][s]);
      end
    end

    always_ff @(posedge clk) begin
      if (advance[port]) begin
        converter_samples[c] <= count;
      end
      if (walk_active[port]) begin
        sample_total[c] <= total_base + 9'(converter_samples[c]);
        offset_hazard[c] <= hazard_base | hazard_offset;
      end
      if (port_state[port] == PORT_CHECK) begin
        threshold[c] <= 11'(out_release[10*port +: 10]) + 11'(sample_total[c]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Converter read side
  // ----------------------------------------------------------------------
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
    logic [10:0] read_next;
    logic [10:0] write_sample;
    logic [7:0]  read_pairs;
    logic [7:0]  pair_binary;

    assign reading = issue[conv_out_port[2*c +: 2]];
    assign read_next = read_sample[c] + 11'(converter_samples[c]);
    assign crossing = ({2'b00, read_sample[c][1:0]} + converter_samples[c]) > 4'd4;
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
    always_ff @(posedge clk) begin
      write_pairs[c] <= pair_binary;
      if (reading) begin
        available[c] <= write_sample - read_next;
      end else begin
        available[c] <= write_sample - read_sample[c];
      end
    end

    // bank reads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ren[2*c +: 2] <= '0;
      end else begin
        bank_ren[2*c] <= reading & (converter_samples[c] != 4'd0) & (~read_sample[c][2] | crossing);
        bank_ren[2*c+1] <= reading & (converter_samples[c] != 4'd0) & (read_sample[c][2] | crossing);
      end
    end

    always_ff @(posedge clk) begin
      bank_raddr[14*c +: 7] <= read_sample[c][9:3] + 7'(read_sample[c][2]);
      bank_raddr[14*c+7 +: 7] <= read_sample[c][9:3];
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
  // its word reaches the slot mux with the select three cycles later.
  logic [2*NAMES-1:0] bank_read;

  assign bank_read = (2*NAMES)'(bank_ren);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int g = 0; g < 32; g++) begin
        assert (!slot_valid[g] || bank_read[{lane_sel[6*g+3 +: 3], lane_sel[6*g+2]}]);
      end
    end
  end

endmodule
