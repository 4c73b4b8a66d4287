module euanthe_xbar (in_clk,
    out_clk,
    ring_clk,
    scan_clk,
    test_mode,
    in_data,
    out_data);
 input in_clk;
 input out_clk;
 input ring_clk;
 input scan_clk;
 input test_mode;
 input [1:0] in_data;
 output [0:0] out_data;

 wire _000001_;
 wire _000002_;
 wire \u_ring.u_in_maps._00001_ ;

 BUFx16f_ASAP7_75t_SL clkbuf_0_in_clk (.A(in_clk),
    .Y(clknet_0_in_clk));
 ICGx2_ASAP7_75t_R \u_in_clock.u_gate.u_icg  (.ENA(test_mode),
    .GCLK(_000001_),
    .SE(test_mode),
    .CLK(clknet_0_in_clk));
 OA222x2_ASAP7_75t_R _000010_ (.A1(test_mode),
    .A2(scan_clk),
    .B1(test_mode),
    .B2(_000001_),
    .C1(scan_clk),
    .C2(_000001_),
    .Y(_000002_));
 BUFx16f_ASAP7_75t_SL clkbuf_0__000002_ (.A(_000002_),
    .Y(clknet_0__000002_));
 BUFx16f_ASAP7_75t_SL clkbuf_0_out_clk (.A(out_clk),
    .Y(clknet_0_out_clk));
 BUFx16f_ASAP7_75t_SL clkbuf_0_ring_clk (.A(ring_clk),
    .Y(clknet_0_ring_clk));
 ICGx2_ASAP7_75t_R \u_ring.u_in_maps.g_map[0].u_gate.u_icg  (.ENA(net7),
    .GCLK(\u_ring.u_in_maps._00001_ ),
    .SE(test_mode),
    .CLK(clknet_0_ring_clk));
 BUFx16f_ASAP7_75t_SL clkbuf_0_u_ring_u_in_maps__00001_ (.A(\u_ring.u_in_maps._00001_ ),
    .Y(clknet_0_u_ring_u_in_maps__00001_));
 BUFx16f_ASAP7_75t_SL sram_clock_buffer_0 (.A(clknet_0__000002_),
    .Y(sram_clock_0));
 BUFx16f_ASAP7_75t_SL sram_clock_buffer_1 (.A(clknet_0_out_clk),
    .Y(sram_clock_1));
 BUFx16f_ASAP7_75t_SL sram_clock_buffer_2 (.A(clknet_0__000002_),
    .Y(sram_clock_2));
 BUFx16f_ASAP7_75t_SL sram_clock_buffer_3 (.A(clknet_0_out_clk),
    .Y(sram_clock_3));
 fakeregfile_128x64 \g_bank[0].u_bank.u_bank0.u_ram  (.wen_in(net3),
    .ren_in(net5),
    .wclk(sram_clock_0),
    .rclk(sram_clock_1),
    .raddr_in({1'b0,
    test_mode}),
    .waddr_in(),
    .wdata_in({in_data[1],
    in_data[1]}),
    .wmask_in({1'b1,
    1'b1}),
    .rdata_out({_000030_,
    _000031_}));
 fakeregfile_128x64 \g_bank[0].u_bank.u_bank1.u_ram  (.wen_in(net4),
    .ren_in(net6),
    .wclk(sram_clock_2),
    .rclk(sram_clock_3),
    .raddr_in({1'b0,
    test_mode}),
    .waddr_in(),
    .wdata_in({in_data[1],
    in_data[1]}),
    .wmask_in({1'b1,
    1'b1}),
    .rdata_out({_000032_,
    _000033_}));
 DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.bank_rdata[0]$_DFF_P_  (.CLK(clknet_0_out_clk),
    .D(_000030_),
    .QN(net9));
 DFFHQNx1_ASAP7_75t_SL \u_ingress.bank_wen[0]$_DFF_P_  (.CLK(clknet_0__000002_),
    .D(net11),
    .QN(net3));
 DFFHQNx1_ASAP7_75t_L \u_ingress.bank_wen[1]$_DFF_P_  (.CLK(clknet_0__000002_),
    .D(net9),
    .QN(net4));
 DFFHQNx1_ASAP7_75t_R \u_scheduler.bank_ren[0]$_DFF_P_  (.CLK(clknet_0_out_clk),
    .D(net12),
    .QN(net5));
 DFFHQNx1_ASAP7_75t_R \u_scheduler.bank_ren[1]$_DFF_P_  (.CLK(clknet_0_out_clk),
    .D(net10),
    .QN(net6));
 SDFHx1_ASAP7_75t_R \u_egress.out_data[0]$_DFF_P_  (.CLK(clknet_0_out_clk),
    .D(net9),
    .QN(net16),
    .SE(test_mode),
    .SI(net15));
 DFFHQNx1_ASAP7_75t_R \u_ring.address[0]$_DFFE_PP_  (.CLK(clknet_0_ring_clk),
    .D(net7),
    .QN(net17));
 DFFHQNx1_ASAP7_75t_R \u_ring.u_in_maps.g_map[0].row_value[0]$_DFF_P_  (.CLK(clknet_0_u_ring_u_in_maps__00001_),
    .D(net17),
    .QN(net7));
 DFFASRHQNx1_ASAP7_75t_R \u_in_reset.stage_first$_DFF_PN0_  (.CLK(clknet_0_ring_clk),
    .D(net18),
    .QN(net19),
    .RESETN(test_mode),
    .SETN(test_mode));
 OA211x2_ASAP7_75t_R eco1_cell_0 (.A1(net19),
    .A2(test_mode),
    .B(net17),
    .C(net9),
    .Y(net18));
 INVx1_ASAP7_75t_R _000020_ (.A(_000031_),
    .Y(net10));
 HB1xp67_ASAP7_75t_R hold1 (.A(net10),
    .Y(net11));
 INVx1_ASAP7_75t_L _000021_ (.A(_000032_),
    .Y(net20));
 AO22x1_ASAP7_75t_R remap6 (.A1(net20),
    .A2(test_mode),
    .B1(_000033_),
    .B2(net5),
    .Y(net12));
 HB1xp67_ASAP7_75t_R input4 (.A(in_data[0]),
    .Y(net13));
 BUFx2_ASAP7_75t_SL rebuffer3 (.A(net13),
    .Y(net14));
 BUFx2_ASAP7_75t_R hold2 (.A(net14),
    .Y(net15));
 BUFx2_ASAP7_75t_R output5 (.A(net16),
    .Y(out_data[0]));
 BUFx2_ASAP7_75t_L load_slew7 (.A(net16),
    .Y(net21));
endmodule
