module flat_top (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire clk_top;
 wire row;
 wire row_buffered;
 wire xchg_0_1;
 wire xchg_1_0;
 wire list_0;
 wire list_1;
 wire merged;

 sky130_fd_sc_hd__clkbuf_1 clock_buffer (.A(clk), .X(clk_top));
 sky130_fd_sc_hd__dfxtp_1 in_reg (.CLK(clk_top), .D(data_in), .Q(row));
 sky130_fd_sc_hd__buf_1 row_buffer (.A(row), .X(row_buffered));
 flat_block u_block0 (.clk(clk_top), .row_in(row_buffered), .xchg_in(xchg_1_0), .xchg_out(xchg_0_1), .list_out(list_0));
 flat_block u_block1 (.clk(clk_top), .row_in(row_buffered), .xchg_in(xchg_0_1), .xchg_out(xchg_1_0), .list_out(list_1));
 sky130_fd_sc_hd__and2_1 merge_gate (.A(list_0), .B(list_1), .X(merged));
 sky130_fd_sc_hd__dfxtp_1 out_reg (.CLK(clk_top), .D(merged), .Q(data_out));
endmodule
