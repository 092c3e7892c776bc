module scan_tile (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire net1;

 sky130_fd_sc_hd__buf_2 input1 (scan_in[0], net1);
 sky130_fd_sc_hd__sdfxtp_1 \u_stage/q_reg  (.CLK(clk),
    .D(net1),
    .SCD(net1),
    .SCE(scan_en),
    .Q(scan_out[0]));
endmodule
