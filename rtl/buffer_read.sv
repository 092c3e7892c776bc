module buffer_read
  import eg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            write_last,
  input  logic [3:0]                      read_delay,
  input  logic [15:0][THRESHOLD_BITS-1:0] slot_threshold,
  input  logic [15:0][FRACTION_BITS-1:0]  slot_fraction,
  output logic                            read_enable,
  output logic [7:0]                      read_address,
  input  logic [7:0][31:0]                sram_data,
  output logic                            sram_valid,
  output logic                            read_valid,
  output logic                            read_first,
  output logic                            read_ok,
  output logic [ROW_BITS-1:0]             read_row,
  output logic [THRESHOLD_BITS-1:0]       read_threshold,
  output logic [FRACTION_BITS-1:0]        read_fraction,
  output logic                            activity
);

  logic [4:0]       unread;
  logic [3:0]       read_slot;
  logic [15:0]      tag_record;
  logic             start;
  logic             address_tag;
  logic [3:0]       sram_row;
  logic             sram_tag;
  logic [3:0]       read_row_number;
  logic             read_tag;
  logic [7:0][31:0] read_data;
  logic [7:0]       word_ok;

  // start decision, two idle cycles follow every event
  assign start = !read_enable && !sram_valid && unread > {1'b0, read_delay};

  assign activity = start || write_last || read_enable || sram_valid || read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      unread <= unread + {4'd0, write_last} - {4'd0, start};
    end
  end

  // address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      tag_record <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      address_tag <= 1'b0;
    end else if (start) begin
      read_slot <= read_slot + 4'd1;
      tag_record[read_slot] <= ~tag_record[read_slot];
      read_enable <= 1'b1;
      read_address <= {read_slot, 4'd0};
      address_tag <= ~tag_record[read_slot];
    end else if (read_enable) begin
      read_address[3:0] <= read_address[3:0] + 4'd1;
      if (read_address[3:0] == 4'd15) begin
        read_enable <= 1'b0;
      end
    end
  end

  // configuration of the slot, held for the whole event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_threshold <= '0;
      read_fraction <= '0;
    end else if (start) begin
      read_threshold <= slot_threshold[read_slot];
      read_fraction <= slot_fraction[read_slot];
    end
  end

  // sram and read register stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_row <= '0;
      sram_tag <= 1'b0;
      read_valid <= 1'b0;
      read_row_number <= '0;
      read_tag <= 1'b0;
    end else begin
      sram_valid <= read_enable;
      sram_row <= read_address[3:0];
      sram_tag <= address_tag;
      read_valid <= sram_valid;
      read_row_number <= sram_row;
      read_tag <= sram_tag;
    end
  end

  // read register beside the sram pins, data arrives after the falling edge
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

  // status check against the slot record
  for (genvar k = 0; k < 8; k++) begin : g_check
    assign word_ok[k] = read_data[k][30] && read_data[k][31] == read_tag;
    assign read_row[30*k +: 30] = read_data[k][29:0];
  end

  assign read_ok = &word_ok;
  assign read_first = read_row_number == 4'd0;

endmodule
