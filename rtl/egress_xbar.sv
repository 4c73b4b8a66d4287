// ----------------------------------------------------------------------
// egress_xbar.sv
// Routes bank read lanes to egress slots
// ----------------------------------------------------------------------
module egress_xbar #(
  parameter int CONVERTERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [128*CONVERTERS-1:0] lanes,
  input  logic [191:0]              lane_sel,
  input  logic [31:0]               slot_valid,
  input  logic [3:0]                frame_start,

  output logic [511:0]              out_data,
  output logic [31:0]               out_valid,
  output logic [3:0]                out_frame_start
);

  localparam int LANES = 8*CONVERTERS;
  localparam int SLOT_COUNT = 32;

  // ----------------------------------------------------------------------
  // Select delay (E1 to E3)
  // ----------------------------------------------------------------------
  logic [191:0] select_e1;
  logic [191:0] select_e2;
  logic [31:0]  valid_e1;
  logic [31:0]  valid_e2;
  logic [31:0]  valid_e3;
  logic [3:0]   start_e1;
  logic [3:0]   start_e2;
  logic [3:0]   start_e3;

  always_ff @(posedge clk) begin
    select_e1 <= lane_sel;
    select_e2 <= select_e1;
  end

  // Select predecode (E3)
  // Each slot's select is registered as two one-hot halves beside its mux,
  // the converter (zero for an invalid slot) and the lane within it, so the
  // mux needs no decode after the register.
  logic [7:0] converter_hot_e3 [SLOT_COUNT];
  logic [7:0] lane_hot_e3      [SLOT_COUNT];

  always_ff @(posedge clk) begin
    for (int g = 0; g < SLOT_COUNT; g++) begin
      converter_hot_e3[g] <= valid_e2[g] ? 8'd1 << select_e2[6*g+3 +: 3] : 8'd0;
      lane_hot_e3[g] <= 8'd1 << select_e2[6*g +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e1 <= '0;
      valid_e2 <= '0;
      valid_e3 <= '0;
      start_e1 <= '0;
      start_e2 <= '0;
      start_e3 <= '0;
    end else begin
      valid_e1 <= slot_valid;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      start_e1 <= frame_start;
      start_e2 <= start_e1;
      start_e3 <= start_e2;
    end
  end

  // ----------------------------------------------------------------------
  // Transport registers (E3)
  // ----------------------------------------------------------------------
  // Lanes are held as bit planes, so each slot bit is one AND-OR over
  // the lanes.
  logic [LANES-1:0] transport [16];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 16; i++) begin
        transport[i][lane] <= lanes[16*lane+i];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slot muxes
  // ----------------------------------------------------------------------
  logic [LANES-1:0] hit [SLOT_COUNT];
  logic [15:0]      slot_word [SLOT_COUNT];

  always_comb begin
    for (int g = 0; g < SLOT_COUNT; g++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit[g][lane] = converter_hot_e3[g][lane / 8] & lane_hot_e3[g][lane % 8];
      end
      for (int i = 0; i < 16; i++) begin
        slot_word[g][i] = |(hit[g] & transport[i]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Egress port registers (E4)
  // ----------------------------------------------------------------------
  // The reset gates each data bit behind the slot mux, which keeps the
  // widely spread reset net out of the select decode.
  always_ff @(posedge clk) begin
    for (int g = 0; g < SLOT_COUNT; g++) begin
      if (!rst_n) begin
        out_data[16*g +: 16] <= '0;
      end else begin
        out_data[16*g +: 16] <= slot_word[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_frame_start <= '0;
    end else begin
      out_valid <= valid_e3;
      out_frame_start <= start_e3;
    end
  end

  // ----------------------------------------------------------------------
  // Read latency check
  // ----------------------------------------------------------------------
  // A slot plan launched with its bank read at E0 must reach the port
  // register exactly four cycles later.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) begin
      assert (out_valid == $past(slot_valid, 4));
      assert (out_frame_start == $past(frame_start, 4));
    end
  end

endmodule
