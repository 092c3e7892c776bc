module block (clk,
    data_in,
    data_out,
    bus_in);
 input clk;
 input data_in;
 output data_out;
 input [1:0] bus_in;

 wire _0_;
 wire net1;
 wire \u_core/stage[0] ;
 wire clknet_0_clk;

 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(data_in));
 sky130_fd_sc_hd__buf_4 input1 (.A(data_in),
    .X(net1));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sky130_fd_sc_hd__and2_1 _1_ (.A(bus_in[0]),
    .B(net1),
    .X(_0_));
 sky130_fd_sc_hd__dfxtp_1 \u_core/stage[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_0_),
    .Q(\u_core/stage[0] ));
 sky130_fd_sc_hd__buf_2 output2 (.A(\u_core/stage[0] ),
    .X(data_out));
endmodule
