// ----------------------------------------------------------------------
// ring_node.sv
// Register ring node with link maps and control
// ----------------------------------------------------------------------
module ring_node #(
  parameter int CONVERTERS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    ring_in_valid,
  input  logic [31:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [31:0]             ring_out_data,

  output logic [4*32*32-1:0]      in_map,
  output logic [4*32*32-1:0]      out_map,
  output logic [3:0]              in_port_enable,
  output logic [4*5-1:0]          in_frame_len,
  output logic [3:0]              out_port_enable,
  output logic [4*5-1:0]          out_frame_len,
  output logic [4*10-1:0]         out_release,
  output logic [CONVERTERS-1:0]   conv_enable,
  output logic [2*CONVERTERS-1:0] conv_in_port,
  output logic [2*CONVERTERS-1:0] conv_out_port,

  input  logic [CONVERTERS-1:0]   overflow_request,
  output logic [CONVERTERS-1:0]   overflow_ack,
  input  logic [3:0]              map_illegal
);

  // ----------------------------------------------------------------------
  // Flit types and register addresses
  // ----------------------------------------------------------------------
  localparam logic [1:0]  TYPE_WRITE    = 2'b00;
  localparam logic [1:0]  TYPE_RESPONSE = 2'b10;
  localparam logic [11:0] ADDRESS_IN_PORT  = 12'h100;
  localparam logic [11:0] ADDRESS_OUT_PORT = 12'h104;
  localparam logic [11:0] ADDRESS_CONV     = 12'h108;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h110;

  // ----------------------------------------------------------------------
  // Packet decode
  // ----------------------------------------------------------------------
  logic        flit_accept;
  logic        expect_data;
  logic [1:0]  header_type;
  logic [5:0]  header_hop;
  logic        header_request;
  logic        header_local;
  logic [31:0] header_out;

  logic        local_packet;
  logic        local_write;
  logic [11:0] address;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [31:0] data_out;

  // Input is ignored while the synchronized reset is low
  assign flit_accept = ring_in_valid & rst_n;

  assign header_type = ring_in_data[31:30];
  assign header_hop = ring_in_data[29:24];
  assign header_request = ~header_type[1];
  assign header_local = header_request & (header_hop == 6'd0);

  // Flit position, cleared by reset so a half packet is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else if (flit_accept) begin
      expect_data <= ~expect_data;
    end
  end

  // Header fields held for the data flit
  always_ff @(posedge clk) begin
    if (flit_accept & ~expect_data) begin
      local_packet <= header_local;
      local_write <= header_type == TYPE_WRITE;
      address <= ring_in_data[11:0];
    end
  end

  assign write_strobe = flit_accept & expect_data & local_packet & local_write;

  // ----------------------------------------------------------------------
  // Ring output
  // ----------------------------------------------------------------------
  // A request for this node (read or write) leaves as a response carrying
  // its address, so no later node acts on it.
  always_comb begin
    if (header_local) begin
      header_out = {TYPE_RESPONSE, 6'd0, 12'd0, ring_in_data[11:0]};
    end else if (header_request) begin
      header_out = {header_type, header_hop - 6'd1, ring_in_data[23:0]};
    end else begin
      header_out = ring_in_data;
    end
  end

  assign data_out = (local_packet & ~local_write) ? read_value : ring_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // Data is qualified by ring_out_valid and needs no reset or hold
  always_ff @(posedge clk) begin
    ring_out_data <= expect_data ? data_out : header_out;
  end

  // ----------------------------------------------------------------------
  // Link maps
  // ----------------------------------------------------------------------
  // Rows 0 to 127 are IN_MAP and rows 128 to 255 are OUT_MAP. Each half is
  // its own bank with its own read-back, so that the layout can place it
  // beside the crossbar that reads it.
  logic        map_select;
  logic [31:0] in_map_value;
  logic [31:0] out_map_value;

  assign map_select = address[11:8] == 4'h0;

  map_bank u_in_maps (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_strobe & map_select & ~address[7]),
    .row_address  (address[6:0]),
    .write_data   (ring_in_data),
    .rows         (in_map),
    .read_value   (in_map_value)
  );

  map_bank u_out_maps (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_strobe & map_select & address[7]),
    .row_address  (address[6:0]),
    .write_data   (ring_in_data),
    .rows         (out_map),
    .read_value   (out_map_value)
  );

  // ----------------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------------
  // Ingress ports
  for (genvar port = 0; port < 4; port++) begin : g_in_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_port_enable[port] <= 1'b0;
        in_frame_len[5*port +: 5] <= 5'd0;
      end else if (write_strobe & (address == ADDRESS_IN_PORT + 12'(port))) begin
        in_port_enable[port] <= ring_in_data[0];
        in_frame_len[5*port +: 5] <= ring_in_data[12:8];
      end
    end
  end

  // Egress ports
  for (genvar port = 0; port < 4; port++) begin : g_out_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_port_enable[port] <= 1'b0;
        out_frame_len[5*port +: 5] <= 5'd0;
        out_release[10*port +: 10] <= 10'd0;
      end else if (write_strobe & (address == ADDRESS_OUT_PORT + 12'(port))) begin
        out_port_enable[port] <= ring_in_data[0];
        out_frame_len[5*port +: 5] <= ring_in_data[12:8];
        out_release[10*port +: 10] <= ring_in_data[25:16];
      end
    end
  end

  // Converters
  for (genvar converter = 0; converter < CONVERTERS; converter++) begin : g_conv
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        conv_enable[converter] <= 1'b0;
        conv_in_port[2*converter +: 2] <= 2'd0;
        conv_out_port[2*converter +: 2] <= 2'd0;
      end else if (write_strobe & (address == ADDRESS_CONV + 12'(converter))) begin
        conv_enable[converter] <= ring_in_data[0];
        conv_in_port[2*converter +: 2] <= ring_in_data[5:4];
        conv_out_port[2*converter +: 2] <= ring_in_data[9:8];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------
  logic [CONVERTERS-1:0] overflow_sync;
  logic [CONVERTERS-1:0] overflow_event;
  logic [CONVERTERS-1:0] overflow_clear;
  logic [CONVERTERS-1:0] overflow_sticky;
  logic [3:0]            map_illegal_sync;

  // Overflow request crossing
  for (genvar converter = 0; converter < CONVERTERS; converter++) begin : g_overflow_sync
    sync_cell u_sync (
      .clk (clk),
      .d   (overflow_request[converter]),
      .q   (overflow_sync[converter])
    );
  end

  // The acknowledge is also the edge detector's previous value. It has no
  // reset, so a request standing through a ring reset is not counted
  // again. Only a rising request counts, and the two edges of the reset
  // synchronizer load the synchronizer first. The ring reset also holds
  // every request at 0 on the ingress side, so after power-up no start
  // state reads as an event.
  always_ff @(posedge clk) begin
    overflow_ack <= overflow_sync;
  end

  assign overflow_event = overflow_sync & ~overflow_ack;

  // Sticky bits, a new event wins over a clear in the same cycle
  assign overflow_clear = (write_strobe & (address == ADDRESS_STATUS)) ? ring_in_data[CONVERTERS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_sticky <= '0;
    end else begin
      overflow_sticky <= (overflow_sticky & ~overflow_clear) | overflow_event;
    end
  end

  // Map error crossing
  for (genvar port = 0; port < 4; port++) begin : g_illegal_sync
    sync_cell u_sync (
      .clk (clk),
      .d   (map_illegal[port]),
      .q   (map_illegal_sync[port])
    );
  end

  // ----------------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------------
  // The address is held from the header flit, so the row mux has the whole
  // cycle before the data flit, which is at least one cycle later.
  logic [31:0] control_value;

  always_comb begin
    control_value = '0;
    for (int port = 0; port < 4; port++) begin
      if (address == ADDRESS_IN_PORT + 12'(port)) begin
        control_value[0] = in_port_enable[port];
        control_value[12:8] = in_frame_len[5*port +: 5];
      end
      if (address == ADDRESS_OUT_PORT + 12'(port)) begin
        control_value[0] = out_port_enable[port];
        control_value[12:8] = out_frame_len[5*port +: 5];
        control_value[25:16] = out_release[10*port +: 10];
      end
    end
    for (int converter = 0; converter < CONVERTERS; converter++) begin
      if (address == ADDRESS_CONV + 12'(converter)) begin
        control_value[0] = conv_enable[converter];
        control_value[5:4] = conv_in_port[2*converter +: 2];
        control_value[9:8] = conv_out_port[2*converter +: 2];
      end
    end
    if (address == ADDRESS_STATUS) begin
      control_value[CONVERTERS-1:0] = overflow_sticky;
      control_value[19:16] = map_illegal_sync;
    end
  end

  assign read_value = map_select ? (address[7] ? out_map_value : in_map_value) : control_value;

endmodule
