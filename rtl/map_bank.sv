// ----------------------------------------------------------------------
// map_bank.sv
// One half of the link maps with read-back
// ----------------------------------------------------------------------
module map_bank (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               write_enable,
  input  logic [6:0]         row_address,
  input  logic [31:0]        write_data,

  output logic [128*32-1:0]  rows,
  output logic [31:0]        read_value
);

  // ----------------------------------------------------------------------
  // Rows
  // ----------------------------------------------------------------------
  // No reset: the fast domains read a map only while its enable is set.
  // Each row has its own clock gate, which replaces a hold multiplexer on
  // every map bit. The gates stay open in scan shift so the rows can shift.
  logic [127:0][31:0] row_values;

  for (genvar row = 0; row < 128; row++) begin : g_map
    logic        row_write;
    logic        row_clk;
    logic [31:0] row_value;

    assign row_write = write_enable & (row_address == 7'(row));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // The row holds the complement of the map, because the kit's flops
    // have an inverted output alone. The map then leaves the flops without
    // an inverter on each of the 4,096 bits.
    always_ff @(posedge row_clk) begin
      row_value <= ~write_data;
    end

    assign row_values[row] = ~row_value;
  end

  assign rows = row_values;

  // ----------------------------------------------------------------------
  // Read-back
  // ----------------------------------------------------------------------
  assign read_value = row_values[row_address];

endmodule
