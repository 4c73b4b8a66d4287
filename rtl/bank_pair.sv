// ----------------------------------------------------------------------
// bank_pair.sv
// Two alternating banks of one converter and read registers
// ----------------------------------------------------------------------

module bank_pair (
  input  logic         in_clk,
  input  logic [1:0]   bank_wen,
  input  logic [13:0]  bank_waddr,
  input  logic [127:0] bank_wdata,

  input  logic         out_clk,
  input  logic [1:0]   bank_ren,
  input  logic [13:0]  bank_raddr,
  input  logic [7:0]   bank_carry,
  output logic [127:0] bank_rdata
);

  logic [63:0] read_word [2];

  // Banks
  bank_ram u_bank0 (
    .write_clk     (in_clk),
    .write_enable  (bank_wen[0]),
    .write_address (bank_waddr[6:0]),
    .write_data    (bank_wdata[63:0]),
    .read_clk      (out_clk),
    .read_enable   (bank_ren[0]),
    .read_address  (bank_raddr[6:0]),
    .read_data     (read_word[0])
  );

  bank_ram u_bank1 (
    .write_clk     (in_clk),
    .write_enable  (bank_wen[1]),
    .write_address (bank_waddr[13:7]),
    .write_data    (bank_wdata[127:64]),
    .read_clk      (out_clk),
    .read_enable   (bank_ren[1]),
    .read_address  (bank_raddr[13:7]),
    .read_data     (read_word[1])
  );

  // Read-side control at E1
  logic [1:0]   read_e1;
  logic [7:0]   carry_e1;
  logic [47:0]  carry_word [2];

  always_ff @(posedge out_clk) begin
    read_e1 <= bank_ren;
    carry_e1 <= bank_carry;
  end

  // Carry registers
  // Each keeps lanes 1 to 3 of the last word read from its bank, lane 1
  // at bit 0. A frame that a phase takes from the carry starts at residue
  // 1 or more, so lane 0 is never carried.
  always_ff @(posedge out_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_e1[bank]) begin
        carry_word[bank] <= read_word[bank][63:16];
      end
    end
  end

  // E2 read-data registers
  // A carried lane takes the word read from its bank one cycle earlier,
  // while the other lanes of the bank take the current read.
  always_ff @(posedge out_clk) begin
    bank_rdata[15:0] <= read_word[0][15:0];
    bank_rdata[79:64] <= read_word[1][15:0];
    for (int lane = 1; lane < 4; lane++) begin
      if (carry_e1[lane]) begin
        bank_rdata[16*lane +: 16] <= carry_word[0][16*(lane-1) +: 16];
      end else begin
        bank_rdata[16*lane +: 16] <= read_word[0][16*lane +: 16];
      end
      if (carry_e1[4+lane]) begin
        bank_rdata[64+16*lane +: 16] <= carry_word[1][16*(lane-1) +: 16];
      end else begin
        bank_rdata[64+16*lane +: 16] <= read_word[1][16*lane +: 16];
      end
    end
  end

endmodule
