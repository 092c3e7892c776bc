module sram_1r1w (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic write_select_n;
  logic read_select_n;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] write_port_data;
  // verilator lint_on UNUSEDSIGNAL

  assign write_select_n = !write_enable;
  assign read_select_n = !read_enable;

  // port 0 is used for writes only
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (write_port_data),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
