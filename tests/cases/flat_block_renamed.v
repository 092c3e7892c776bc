module flat_block_renamed (clk, row_in, xchg_in, xchg_out, list_out);
 input clk;
 input row_in;
 input xchg_in;
 output xchg_out;
 output list_out;

 wire clk_local;
 wire row_buffered;
 wire row_q;
 wire xchg_q;
 wire both;
 wire list_q;

 sky130_fd_sc_hd__clkbuf_1 clock_buffer (.A(clk), .X(clk_local));
 sky130_fd_sc_hd__buf_1 row_buffer (.A(row_in), .X(row_buffered));
 sky130_fd_sc_hd__dfxtp_1 row_reg (.CLK(clk_local), .D(row_buffered), .Q(row_q));
 sky130_fd_sc_hd__buf_1 xchg_buffer (.A(row_q), .X(xchg_out));
 sky130_fd_sc_hd__dfxtp_1 xchg_reg (.CLK(clk_local), .D(xchg_in), .Q(xchg_q));
 sky130_fd_sc_hd__and2_1 list_gate (.A(row_q), .B(xchg_q), .X(both));
 sky130_fd_sc_hd__dfxtp_1 list_reg (.CLK(clk_local), .D(both), .Q(list_q));
 sky130_fd_sc_hd__buf_1 list_buffer (.A(list_q), .X(list_out));
endmodule
