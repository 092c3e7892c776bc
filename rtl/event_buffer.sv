module event_buffer (
  input  logic            write_clk,
  input  logic            write_valid,
  input  logic [7:0]      write_address,
  input  logic [7:0][31:0] write_data,
  input  logic            read_clk,
  input  logic            read_enable,
  input  logic [7:0]      read_address,
  output logic [7:0][31:0] read_data
);

  for (genvar k = 0; k < 8; k++) begin : g_sram
    sram_1r1w u_sram (
      .write_clk     (write_clk),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_data[k]),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[k])
    );
  end

endmodule
