module scan_top (clk,
    ctrl_clk,
    ctrl_rst_n,
    rst_n,
    scan_en,
    scan_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input ctrl_clk;
 input ctrl_rst_n;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [3:0] data_in;
 output [2:0] data_out;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire one;
 wire zero;
 wire core_rst_n;
 wire ctrl_rst_sync_n;
 wire clknet_0_clk;
 wire net5;
 wire net6;
 wire \u_reset_core/stage1 ;
 wire \u_reset_core/stage2 ;
 wire \u_reset_ctrl/stage1 ;
 wire \u_reset_ctrl/stage2 ;
 wire \u_status/q ;

 sky130_fd_sc_hd__conb_1 tie1 (.HI(one),
    .LO(zero));
 sky130_fd_sc_hd__clkbuf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sky130_fd_sc_hd__sdfrtp_1 \u_reset_core/stage1$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(one),
    .RESET_B(rst_n),
    .SCD(scan_in[4]),
    .SCE(scan_en),
    .Q(\u_reset_core/stage1 ));
 sky130_fd_sc_hd__sdfrtp_1 \u_reset_core/stage2$_DFF_PN0_  (.CLK(clknet_0_clk),
    .D(\u_reset_core/stage1 ),
    .RESET_B(rst_n),
    .SCD(\u_reset_core/stage1 ),
    .SCE(scan_en),
    .Q(\u_reset_core/stage2 ));
 sky130_fd_sc_hd__mux2_1 \u_reset_core/mux  (.A0(\u_reset_core/stage2 ),
    .A1(rst_n),
    .S(scan_mode),
    .X(core_rst_n));
 sky130_fd_sc_hd__sdfrbp_1 \u_status/q_reg  (.CLK(clknet_0_clk),
    .D(data_in[2]),
    .RESET_B(core_rst_n),
    .SCD(\u_reset_core/stage2 ),
    .SCE(scan_en),
    .Q(scan_out[4]),
    .Q_N());
 sky130_fd_sc_hd__sdfrtp_1 \u_reset_ctrl/stage1$_DFF_PN0_  (.CLK(ctrl_clk),
    .D(one),
    .RESET_B(ctrl_rst_n),
    .SCD(scan_in[5]),
    .SCE(scan_en),
    .Q(\u_reset_ctrl/stage1 ));
 sky130_fd_sc_hd__sdfrtp_1 \u_reset_ctrl/stage2$_DFF_PN0_  (.CLK(ctrl_clk),
    .D(\u_reset_ctrl/stage1 ),
    .RESET_B(ctrl_rst_n),
    .SCD(\u_reset_ctrl/stage1 ),
    .SCE(scan_en),
    .Q(\u_reset_ctrl/stage2 ));
 sky130_fd_sc_hd__mux2_1 \u_reset_ctrl/mux  (.A0(\u_reset_ctrl/stage2 ),
    .A1(ctrl_rst_n),
    .S(scan_mode),
    .X(ctrl_rst_sync_n));
 sky130_fd_sc_hd__sdfrtp_1 \u_control/q_reg  (.CLK(ctrl_clk),
    .D(data_in[3]),
    .RESET_B(ctrl_rst_sync_n),
    .SCD(\u_reset_ctrl/stage2 ),
    .SCE(scan_en),
    .Q(\u_status/q ));
 sky130_fd_sc_hd__buf_2 output7 (.A(\u_status/q ),
    .X(scan_out[5]));
 sky130_fd_sc_hd__buf_2 input5 (.A(scan_in[0]),
    .X(net5));
 sky130_fd_sc_hd__buf_2 output6 (.A(net6),
    .X(scan_out[2]));
 scan_tile u_tile0 (.clk(clknet_0_clk),
    .data_out(data_out[0]),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .data_in({ data_in[1], data_in[0] }),
    .scan_in({ scan_in[1], net5 }),
    .scan_out(scan_out[1:0]));
 scan_tile u_tile1 (.clk(clknet_0_clk),
    .data_out(data_out[1]),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .data_in(data_in[2:1]),
    .scan_in(scan_in[3:2]),
    .scan_out({ scan_out[3], net6 }));
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_event_buffer/u_sram  (.clk0(clknet_0_clk),
    .csb0(one),
    .web0(one),
    .wmask0({ zero, zero, zero, zero }),
    .addr0({ zero, zero, zero, zero, zero, zero, zero, zero }),
    .din0(32'h00000000),
    .dout0(),
    .clk1(clknet_0_clk),
    .csb1(one),
    .addr1(8'h00),
    .dout1());
 assign data_out[2] = zero;
endmodule
