module buffer_write
  import eg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                aligned_valid,
  input  logic [3:0]                          aligned_row,
  input  logic [ROW_BITS-1:0]                 aligned_data,
  input  logic [LINKS-1:0]                    link_mask,
  input  logic [THRESHOLD_BITS-1:0]           threshold,
  input  logic [FRACTION_BITS-1:0]            fraction,
  output logic                                write_valid,
  output logic [7:0]                          write_address,
  output logic [7:0][31:0]                    write_data,
  output logic                                write_last,
  output logic [15:0][THRESHOLD_BITS-1:0]     slot_threshold,
  output logic [15:0][FRACTION_BITS-1:0]      slot_fraction,
  output logic [15:0]                         events_written
);

  logic [3:0]            slot;
  logic [15:0]           tag_record;
  logic [LINKS-1:0]      event_mask;
  logic [LINKS-1:0]      row_mask;
  logic [ROW_BITS-1:0]   masked_data;
  logic                  first_row;
  logic                  last_row;
  logic                  tag;

  assign first_row = aligned_valid && aligned_row == 4'd0;
  assign last_row = aligned_valid && aligned_row == 4'd15;

  // data mask of the event, taken at row 0
  assign row_mask = first_row ? link_mask : event_mask;

  for (genvar c = 0; c < LINKS; c++) begin : g_mask
    assign masked_data[c*TOWER_BITS +: TOWER_BITS] = row_mask[c] ? '0 : aligned_data[c*TOWER_BITS +: TOWER_BITS];
  end

  // the tag toggles only when an event completes, so a row 0 that follows an aborted event reuses it
  assign tag = ~tag_record[slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      tag_record <= '0;
      event_mask <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
    end else begin
      write_valid <= aligned_valid;
      write_address <= {slot, aligned_row};
      if (first_row) begin
        event_mask <= link_mask;
      end
      if (last_row) begin
        tag_record[slot] <= tag;
        slot <= slot + 4'd1;
      end
    end
  end

  // write register
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      write_data[k] <= {tag, 1'b1, masked_data[30*k +: 30]};
    end
  end

  // per slot configuration
  always_ff @(posedge clk) begin
    if (first_row) begin
      slot_threshold[slot] <= threshold;
      slot_fraction[slot] <= fraction;
    end
  end

  assign write_last = write_valid && write_address[3:0] == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_written <= '0;
    end else if (write_last) begin
      events_written <= events_written + 16'd1;
    end
  end

endmodule
