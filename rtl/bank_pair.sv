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
  input  logic [7:0]   bank_hold,
  output logic [127:0] bank_rdata
);

  logic [63:0] read_word [2];
  logic [7:0]  hold_e1;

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

  // E2 read-data registers
  // A held lane keeps the word read one cycle earlier, while the other
  // lanes of its bank take the next read.
  always_ff @(posedge out_clk) begin
    hold_e1 <= bank_hold;
  end

  always_ff @(posedge out_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!hold_e1[lane]) begin
        bank_rdata[16*lane +: 16] <= read_word[0][16*lane +: 16];
      end
      if (!hold_e1[4+lane]) begin
        bank_rdata[64+16*lane +: 16] <= read_word[1][16*lane +: 16];
      end
    end
  end

endmodule
