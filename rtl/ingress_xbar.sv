// ----------------------------------------------------------------------
// ingress_xbar.sv
// Ingress sample crossbar, staging and write pointers
// ----------------------------------------------------------------------

module ingress_xbar #(
  parameter int CONVERTERS = 8
) (
  input  logic                      in_clk,
  input  logic                      in_rst_n,
  input  logic                      in_ring_rst_n,

  input  logic [511:0]              in_data,
  input  logic [3:0]                in_valid,
  input  logic [3:0]                in_frame_start,
  input  logic [3:0]                in_emb_start,

  input  logic [4095:0]             in_map,
  input  logic [3:0]                in_port_enable,
  input  logic [19:0]               in_frame_len,
  input  logic [3:0]                out_port_enable,
  input  logic [CONVERTERS-1:0]     conv_enable,
  input  logic [2*CONVERTERS-1:0]   conv_in_port,
  input  logic [2*CONVERTERS-1:0]   conv_out_port,

  input  logic [8*CONVERTERS-1:0]   rd_ptr_gray,
  input  logic [CONVERTERS-1:0]     out_flush_need,
  input  logic [CONVERTERS-1:0]     out_flush_ack,

  output logic [2*CONVERTERS-1:0]   bank_wen,
  output logic [14*CONVERTERS-1:0]  bank_waddr,
  output logic [128*CONVERTERS-1:0] bank_wdata,

  output logic [8*CONVERTERS-1:0]   wr_ptr_gray,
  output logic [CONVERTERS-1:0]     in_flush_req,
  output logic [CONVERTERS-1:0]     overflow_request,
  input  logic [CONVERTERS-1:0]     overflow_ack
);

  localparam int PORTS        = 4;
  localparam int SLOTS        = 8;
  localparam int PHASES       = 32;
  localparam int HELD         = 11;
  localparam int GROUPS       = 4;
  localparam int GROUP_PHASES = PHASES / GROUPS;

  localparam logic [1:0] STATE_REQ  = 2'd0;
  localparam logic [1:0] STATE_DROP = 2'd1;
  localparam logic [1:0] STATE_ARM  = 2'd2;
  localparam logic [1:0] STATE_RUN  = 2'd3;

  // ----------------------------------------------------------------------
  // Enable synchronizers
  // ----------------------------------------------------------------------

  logic [PORTS-1:0]      in_port_enable_sync;
  logic [PORTS-1:0]      out_port_enable_sync;
  logic [CONVERTERS-1:0] conv_enable_sync;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_enable
    sync_cell u_in_enable_sync (
      .clk (in_clk),
      .d   (in_port_enable[p]),
      .q   (in_port_enable_sync[p])
    );

    sync_cell u_out_enable_sync (
      .clk (in_clk),
      .d   (out_port_enable[p]),
      .q   (out_port_enable_sync[p])
    );
  end

  // ----------------------------------------------------------------------
  // Held frame lengths
  // ----------------------------------------------------------------------
  // Each copy loads only while its port's synchronized enable is clear, so
  // a ring reset, which clears the field and the enable on one ring_clk
  // edge, cannot change it under a port that still runs.
  logic [4:0] frame_length [PORTS];

  always_ff @(posedge in_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!in_port_enable_sync[p]) begin
        frame_length[p] <= in_frame_len[5*p +: 5];
      end
    end
  end

  // ----------------------------------------------------------------------
  // I0 port registers
  // ----------------------------------------------------------------------

  logic [511:0]     port_data;
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_frame_start;
  logic [PORTS-1:0] port_emb_start;

  always_ff @(posedge in_clk) begin
    port_data <= in_data;
    port_frame_start <= in_frame_start;
    port_emb_start <= in_emb_start;
    if (!in_rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= in_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Phase counters
  // ----------------------------------------------------------------------

  // The phase of the next valid cycle is kept ready, in binary for the
  // wrap and as a one-hot line for the row select, so that a frame start
  // only has to pick row 0 after the selection.
  logic [4:0]  phase_next      [PORTS];
  logic [4:0]  phase           [PORTS];
  logic [31:0] phase_next_line [PORTS];
  logic [31:0] phase_line      [PORTS];
  logic        phase_last      [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_phase
    assign phase[p] = port_frame_start[p] ? 5'd0 : phase_next[p];
    assign phase_line[p] = port_frame_start[p] ? 32'd1 : phase_next_line[p];
    assign phase_last[p] = phase[p] == frame_length[p];

    always_ff @(posedge in_clk) begin
      if (!in_rst_n) begin
        phase_next[p] <= 5'd0;
        phase_next_line[p] <= 32'd1;
      end else if (port_valid[p]) begin
        if (phase_last[p]) begin
          phase_next[p] <= 5'd0;
          phase_next_line[p] <= 32'd1;
        end else begin
          phase_next[p] <= phase[p] + 5'd1;
          phase_next_line[p] <= {phase_line[p][30:0], phase_line[p][31]};
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // I1 partial rows
  // ----------------------------------------------------------------------

  // The map registers are spread over the die, so the 32-phase row select
  // is split in two registered steps, 8:1 within each group of phases here
  // and 4:1 ahead of the slot mask. Only the group holding the phase gives
  // a nonzero partial row.
  logic [31:0] partial_next [PORTS][GROUPS];
  logic [31:0] partial_row  [PORTS][GROUPS];
  logic [31:0] map_row      [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_next[p][g] = 32'd0;
        for (int k = 0; k < GROUP_PHASES; k++) begin
          partial_next[p][g] = partial_next[p][g] | (in_map[(p*PHASES+GROUP_PHASES*g+k)*32 +: 32] & {32{phase_next_line[p][GROUP_PHASES*g+k]}});
        end
        if (port_frame_start[p]) begin
          partial_next[p][g] = (g == 0) ? in_map[p*PHASES*32 +: 32] : 32'd0;
        end
      end
    end
  end

  always_ff @(posedge in_clk) begin
    partial_row <= partial_next;
  end

  // Port data and flags
  logic [511:0]     delay_data;
  logic [PORTS-1:0] delay_valid;
  logic [PORTS-1:0] delay_emb_start;

  always_ff @(posedge in_clk) begin
    delay_data <= port_data;
    delay_emb_start <= port_emb_start;
    if (!in_rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= port_valid;
    end
  end

  // ----------------------------------------------------------------------
  // I2 map rows and slot data
  // ----------------------------------------------------------------------

  logic [511:0] row_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_row
    assign map_row[p] = partial_row[p][0] | partial_row[p][1] | partial_row[p][2] | partial_row[p][3];
  end

  always_ff @(posedge in_clk) begin
    row_data <= delay_data;
  end

  // ----------------------------------------------------------------------
  // Group state shared between converters
  // ----------------------------------------------------------------------

  logic [1:0]            state [CONVERTERS];
  logic [PORTS-1:0]      ingress_line [CONVERTERS];
  logic [1:0]            egress_port [CONVERTERS];
  logic [CONVERTERS-1:0] same_group [CONVERTERS];
  logic [CONVERTERS-1:0] active;
  logic [CONVERTERS-1:0] overflow_now;
  logic [CONVERTERS-1:0] overflow_seen;
  logic [CONVERTERS-1:0] armed;
  logic [CONVERTERS-1:0] need_seen;
  logic [PORTS-1:0]      port_marker;

  always_ff @(posedge in_clk) begin
    overflow_seen <= overflow_now;
  end

  // The converter ports are held data. Local copies keep the ring registers
  // and their fanout off the port and group selects, and load only while
  // the converter is inactive, so that a ring reset cannot change them
  // under a running converter.
  always_ff @(posedge in_clk) begin
    for (int c = 0; c < CONVERTERS; c++) begin
      if (!active[c]) begin
        ingress_line[c] <= 4'd1 << conv_in_port[2*c +: 2];
        egress_port[c] <= conv_out_port[2*c +: 2];
      end
      for (int m = 0; m < CONVERTERS; m++) begin
        same_group[c][m] <= egress_port[m] == egress_port[c];
      end
    end
  end

  assign port_marker = delay_valid & delay_emb_start;

  // ----------------------------------------------------------------------
  // Converters
  // ----------------------------------------------------------------------

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_converter

    logic [1:0] out_port;

    assign out_port = egress_port[c];

    // Crossing cells
    logic       ack_seen;
    logic [7:0] read_gray;
    logic [7:0] read_pairs;
    logic [7:0] read_binary;

    sync_cell u_enable_sync (
      .clk (in_clk),
      .d   (conv_enable[c]),
      .q   (conv_enable_sync[c])
    );

    sync_cell u_need_sync (
      .clk (in_clk),
      .d   (out_flush_need[c]),
      .q   (need_seen[c])
    );

    sync_cell u_ack_sync (
      .clk (in_clk),
      .d   (out_flush_ack[c]),
      .q   (ack_seen)
    );

    gray_sync #(.WIDTH(8)) u_read_pointer_sync (
      .clk (in_clk),
      .d   (rd_ptr_gray[8*c +: 8]),
      .q   (read_gray)
    );

    for (genvar i = 0; i < 8; i++) begin : g_gray_to_binary
      assign read_binary[i] = ^read_gray[7:i];
    end

    always_ff @(posedge in_clk) begin
      read_pairs <= read_binary;
    end

    // Activity and group
    logic [CONVERTERS-1:0] group_member;
    logic                  group_overflow;
    logic                  group_armed;
    logic                  group_need;
    logic [PORTS-1:0]      group_lines_next;
    logic [PORTS-1:0]      group_lines;
    logic                  group_marker;
    logic                  cause;

    always_ff @(posedge in_clk) begin
      active[c] <= conv_enable_sync[c] & |(in_port_enable_sync & ingress_line[c]) & out_port_enable_sync[out_port];
    end

    for (genvar m = 0; m < CONVERTERS; m++) begin : g_member
      assign group_member[m] = active[m] && same_group[c][m];
    end

    assign group_overflow = |(group_member & overflow_seen);
    assign cause = !active[c] || need_seen[c] || group_overflow;

    // Group start
    // The start is one decision for the whole group. Every active member
    // must be in ARM with no flush need, and every member's ingress port
    // must carry a marker in the same cycle, so that all members take the
    // same edge and the group cannot split across markers.
    always_comb begin
      group_lines_next = '0;
      for (int m = 0; m < CONVERTERS; m++) begin
        group_lines_next = group_lines_next | (ingress_line[m] & {PORTS{group_member[m]}});
      end
    end

    // A member joins only from REQ, so the registered port set is settled
    // long before that member can be armed.
    always_ff @(posedge in_clk) begin
      group_lines <= group_lines_next;
    end

    assign group_armed = &(~group_member | armed);
    assign group_need = |(group_member & need_seen);
    assign group_marker = &(~group_lines | port_marker);

    logic port_valid_seen;
    logic start;
    logic accept;

    assign port_valid_seen = |(delay_valid & ingress_line[c]);
    assign start = state[c] == STATE_ARM && !cause && group_armed && !group_need && group_marker;
    assign accept = state[c] == STATE_RUN || start;
    assign armed[c] = state[c] == STATE_ARM;

    // I2 slot mask
    logic [31:0]      port_row;
    logic [SLOTS-1:0] slot_hit;
    logic [SLOTS-1:0] slot_mask;

    always_comb begin
      port_row = 32'd0;
      for (int p = 0; p < PORTS; p++) begin
        port_row = port_row | (map_row[p] & {32{ingress_line[c][p]}});
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign slot_hit[s] = port_row[4*s+3] && port_row[4*s +: 3] == 3'(c);
    end

    always_ff @(posedge in_clk) begin
      slot_mask <= slot_hit & {SLOTS{port_valid_seen & accept}};
    end

    // I3 gather
    logic [15:0] slot_sample [SLOTS];
    logic [2:0]  zeros_before [SLOTS];
    logic [15:0] lane_sample [4][SLOTS];
    logic [2:0]  lane_shift [4][SLOTS];
    logic        lane_valid [4][SLOTS];
    logic [3:0]  mask_count;
    logic [15:0] gathered [SLOTS];
    logic [3:0]  gathered_count;
    logic [3:0]  port_line;

    assign port_line = ingress_line[c];

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_sample[s] = 16'd0;
        for (int p = 0; p < PORTS; p++) begin
          slot_sample[s] = slot_sample[s] | (row_data[128*p + 16*s +: 16] & {16{port_line[p]}});
        end
      end
    end

    // Each sample moves down by the count of empty slots below it, one
    // shift bit per level from the smallest; no two samples meet.
    always_comb begin
      zeros_before[0] = 3'd0;
      for (int s = 1; s < SLOTS; s++) begin
        zeros_before[s] = zeros_before[s-1] + {2'd0, !slot_mask[s-1]};
      end
      for (int s = 0; s < SLOTS; s++) begin
        lane_sample[0][s] = slot_sample[s];
        lane_shift[0][s] = zeros_before[s];
        lane_valid[0][s] = slot_mask[s];
      end
      for (int level = 0; level < 3; level++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (s + (1 << level) < SLOTS && lane_valid[level][s + (1 << level)] && lane_shift[level][s + (1 << level)][level]) begin
            lane_sample[level+1][s] = lane_sample[level][s + (1 << level)];
            lane_shift[level+1][s] = lane_shift[level][s + (1 << level)];
            lane_valid[level+1][s] = 1'b1;
          end else begin
            lane_sample[level+1][s] = lane_sample[level][s];
            lane_shift[level+1][s] = lane_shift[level][s];
            lane_valid[level+1][s] = lane_valid[level][s] && !lane_shift[level][s][level];
          end
        end
      end
      mask_count = 4'd0;
      for (int s = 0; s < SLOTS; s++) begin
        mask_count = mask_count + {3'd0, slot_mask[s]};
      end
    end

    always_ff @(posedge in_clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        gathered[s] <= lane_sample[3][s];
      end
      gathered_count <= mask_count;
    end

    // I4 staging append
    // Staging keeps at most 3 samples between cycles. Appending up to 8 gives
    // at most 11, and every complete word leaves at once towards the banks.
    logic [15:0] carry [3];
    logic [1:0]  carry_count;
    logic [3:0]  staged_count;
    logic [15:0] staged [HELD];
    logic [1:0]  words_out;
    logic [8:0]  frame_count;
    logic [8:0]  frame_after;
    logic        full_first;
    logic        full_second;
    logic        write_first;
    logic        write_second;
    logic        running;
    logic        clear_pointer;
    logic [3:0]  carry_line;

    assign staged_count = {2'd0, carry_count} + gathered_count;
    assign words_out = staged_count[3:2];
    assign running = state[c] == STATE_RUN;
    assign carry_line = 4'd1 << carry_count;

    always_comb begin
      for (int j = 0; j < HELD; j++) begin
        staged[j] = 16'd0;
        for (int shift = 0; shift < 4; shift++) begin
          if (j < shift) begin
            staged[j] = staged[j] | (carry[j] & {16{carry_line[shift]}});
          end else if (j - shift < SLOTS) begin
            staged[j] = staged[j] | (gathered[j - shift] & {16{carry_line[shift]}});
          end
        end
      end
    end

    // Full check
    assign frame_after = frame_count + 9'd1;
    assign full_first = frame_count[8:1] - read_pairs >= 8'd128;
    assign full_second = frame_after[8:1] - read_pairs >= 8'd128;
    assign write_first = running && words_out != 2'd0;
    assign write_second = running && words_out[1];
    assign overflow_now[c] = (write_first && full_first) || (write_second && full_second);

    always_ff @(posedge in_clk) begin
      for (int j = 0; j < 3; j++) begin
        carry[j] <= staged[4*words_out + j];
      end
      if (running && !overflow_now[c]) begin
        carry_count <= staged_count[1:0];
      end else begin
        carry_count <= 2'd0;
      end
    end

    always_ff @(posedge in_clk) begin
      if (clear_pointer) begin
        frame_count <= 9'd0;
      end else if (running && !overflow_now[c]) begin
        frame_count <= frame_count + {7'd0, words_out};
      end
    end

    // I5 write registers
    logic [63:0] word_first;
    logic [63:0] word_second;

    for (genvar i = 0; i < 4; i++) begin : g_word
      assign word_first[16*i +: 16] = staged[i];
      assign word_second[16*i +: 16] = staged[4+i];
    end

    always_ff @(posedge in_clk) begin
      if (frame_count[0]) begin
        bank_wdata[128*c +: 64] <= word_second;
        bank_wdata[128*c+64 +: 64] <= word_first;
      end else begin
        bank_wdata[128*c +: 64] <= word_first;
        bank_wdata[128*c+64 +: 64] <= word_second;
      end
      bank_waddr[14*c +: 7] <= frame_after[7:1];
      bank_waddr[14*c+7 +: 7] <= frame_count[7:1];
      if (!in_rst_n || overflow_now[c]) begin
        bank_wen[2*c +: 2] <= 2'b00;
      end else if (frame_count[0]) begin
        bank_wen[2*c +: 2] <= {write_first, write_second};
      end else begin
        bank_wen[2*c +: 2] <= {write_second, write_first};
      end
    end

    // Write pointer
    logic [7:0] write_pairs;
    logic [7:0] write_pairs_next;

    assign write_pairs_next = write_pairs + {7'd0, bank_wen[2*c+1]};

    // The pointers have no reset. Only the handshake clears them, after the
    // egress side has stopped reading, so a reset never moves a live pointer.
    always_ff @(posedge in_clk) begin
      if (clear_pointer) begin
        write_pairs <= 8'd0;
        wr_ptr_gray[8*c +: 8] <= 8'd0;
      end else begin
        write_pairs <= write_pairs_next;
        wr_ptr_gray[8*c +: 8] <= write_pairs_next ^ (write_pairs_next >> 1);
      end
    end

    // Overflow request
    // A four-phase handshake with the ring node. The request rises on an
    // overflow and falls once its acknowledge is seen. An overflow while
    // the acknowledge is still high waits in the pending flag, and one
    // while the request stands merges with it. The ingress reset leaves
    // the request and the pending flag alone, so an overflow before it is
    // still counted. The ring reset, which also clears STATUS, clears
    // them, and a falling request is no event.
    logic overflow_ack_seen;
    logic overflow_event;
    logic overflow_pending;
    logic overflow_raise;

    sync_cell u_overflow_ack_sync (
      .clk (in_clk),
      .d   (overflow_ack[c]),
      .q   (overflow_ack_seen)
    );

    assign overflow_event = overflow_now[c] && !overflow_seen[c];
    assign overflow_raise = (overflow_event || overflow_pending) && !overflow_request[c] && !overflow_ack_seen;

    always_ff @(posedge in_clk) begin
      if (!in_ring_rst_n) begin
        overflow_request[c] <= 1'b0;
        overflow_pending <= 1'b0;
      end else begin
        overflow_request[c] <= overflow_raise || (overflow_request[c] && !overflow_ack_seen);
        overflow_pending <= !overflow_raise && (overflow_pending || (overflow_event && overflow_ack_seen));
      end
    end

    // Flush handshake
    assign clear_pointer = state[c] == STATE_REQ && !cause && ack_seen && read_pairs == 8'd0;

    always_ff @(posedge in_clk) begin
      if (!in_rst_n) begin
        state[c] <= STATE_REQ;
        in_flush_req[c] <= 1'b1;
      end else begin
        case (state[c])
          STATE_REQ: begin
            if (clear_pointer) begin
              state[c] <= STATE_DROP;
              in_flush_req[c] <= 1'b0;
            end
          end
          STATE_DROP: begin
            if (cause) begin
              state[c] <= STATE_REQ;
              in_flush_req[c] <= 1'b1;
            end else if (!ack_seen) begin
              state[c] <= STATE_ARM;
            end
          end
          STATE_ARM: begin
            if (cause) begin
              state[c] <= STATE_REQ;
              in_flush_req[c] <= 1'b1;
            end else if (start) begin
              state[c] <= STATE_RUN;
            end
          end
          // An overflow reaches the state through the registered group
          // flush a cycle later, which keeps the full check off this path.
          // Writes stay blocked while the FIFO is full.
          default: begin
            if (cause) begin
              state[c] <= STATE_REQ;
              in_flush_req[c] <= 1'b1;
            end
          end
        endcase
      end
    end

    // Checks
    assert property (@(posedge in_clk) disable iff (!in_rst_n) staged_count <= 4'(HELD));
    assert property (@(posedge in_clk) disable iff (!in_rst_n) !(write_first && write_second && frame_count[0] == frame_after[0]));

  end

endmodule
