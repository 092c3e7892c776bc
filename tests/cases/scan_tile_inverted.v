module scan_tile (clk,
    data_out,
    rst_n,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 output data_out;
 input rst_n;
 input scan_en;
 input [1:0] data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _2_;
 wire _3_;
 wire _6_;
 wire enable;
 wire gated_clk;
 wire clknet_0_gated_clk;
 wire scan_enable_0;
 wire net1;
 wire net2;
 wire \u_stage/q[0] ;
 wire \u_stage/q[1] ;
 wire \u_hold/q[0] ;
 wire \u_hold/q[1] ;
 wire \u_hold/q[2] ;
 wire \u_hold/q[3] ;

 sky130_fd_sc_hd__or2_1 _1_ (.A(data_in[0]),
    .B(data_in[1]),
    .X(enable));
 sky130_fd_sc_hd__sdlclkp_4 \u_clock_gate/u_cell  (.CLK(clk),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated_clk));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_gated_clk (.A(gated_clk),
    .X(clknet_0_gated_clk));
 sky130_fd_sc_hd__buf_2 scan_enable_buffer_0 (.A(scan_en),
    .X(scan_enable_0));
 sky130_fd_sc_hd__buf_2 input1 (.A(scan_in[0]),
    .X(net1));
 sky130_fd_sc_hd__sdfrbp_1 \u_stage/q_reg[0]  (.CLK(clknet_0_gated_clk),
    .D(data_in[0]),
    .RESET_B(rst_n),
    .SCD(net1),
    .SCE(scan_enable_0),
    .Q(\u_stage/q[0] ),
    .Q_N());
 sky130_fd_sc_hd__sdfxtp_1 \u_stage/q_reg[1]  (.CLK(clknet_0_gated_clk),
    .D(_2_),
    .SCD(\u_stage/q[0] ),
    .SCE(scan_enable_0),
    .Q(\u_stage/q[1] ));
 sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(\u_stage/q[1] ),
    .X(net2));
 sky130_fd_sc_hd__sedfxbp_1 \u_stage/q_reg[2]  (.CLK(clk),
    .D(\u_stage/q[1] ),
    .DE(data_in[1]),
    .SCD(net2),
    .SCE(scan_enable_0),
    .Q(scan_out[0]),
    .Q_N(_3_));
 sky130_fd_sc_hd__nand2_1 _4_ (.A(\u_stage/q[0] ),
    .B(_3_),
    .Y(_2_));
 sky130_fd_sc_hd__sdfxtp_1 \u_hold/q_reg[0]  (.CLK(clk),
    .D(_2_),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(\u_hold/q[0] ));
 sky130_fd_sc_hd__inv_1 _5_ (.A(\u_hold/q[0] ),
    .Y(_6_));
 sky130_fd_sc_hd__sdfxtp_1 \u_hold/q_reg[1]  (.CLK(clk),
    .D(_6_),
    .SCD(_6_),
    .SCE(scan_en),
    .Q(\u_hold/q[1] ));
 sky130_fd_sc_hd__sdfrbp_1 \u_hold/q_reg[2]  (.CLK(clknet_0_gated_clk),
    .D(\u_hold/q[1] ),
    .RESET_B(rst_n),
    .SCD(\u_hold/q[1] ),
    .SCE(scan_en),
    .Q(\u_hold/q[2] ),
    .Q_N());
 sky130_fd_sc_hd__sdfxtp_1 \u_hold/q_reg[3]  (.CLK(clk),
    .D(\u_hold/q[2] ),
    .SCD(\u_hold/q[2] ),
    .SCE(scan_en),
    .Q(\u_hold/q[3] ));
 sky130_fd_sc_hd__buf_2 output1 (.A(\u_hold/q[3] ),
    .X(data_out));
 assign scan_out[1] = \u_hold/q[3] ;
endmodule
