module row_input
  import eg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [TILE_ROW_BITS-1:0]  row_data,
  input  logic                      row_valid,
  input  logic                      row_first,
  input  logic [THRESHOLD_BITS-1:0] cfg_threshold,
  input  logic [FRACTION_BITS-1:0]  cfg_fraction,
  output logic [TILE_ROW_BITS-1:0]  row,
  output logic                      anchor_valid,
  output logic [3:0]                anchor_eta,
  output logic [THRESHOLD_BITS-1:0] threshold,
  output logic [FRACTION_BITS-1:0]  fraction
);

  logic       row_live;
  logic [4:0] row_count;

  // idle cycles load zero rows, which gives rows -1, 16 and 17 of every event
  always_ff @(posedge clk) begin
    if (row_valid) begin
      row <= row_data;
    end else begin
      row <= '0;
    end
  end

  // configuration of the event
  // the threshold and fraction are last read at t0+17, one cycle before the
  // next event can load them, so one copy per tile is enough
  always_ff @(posedge clk) begin
    if (row_valid && row_first) begin
      threshold <= cfg_threshold;
      fraction <= cfg_fraction;
    end
  end

  // row position of the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_live <= 1'b0;
      row_count <= '0;
    end else if (row_valid && row_first) begin
      row_live <= 1'b1;
      row_count <= '0;
    end else if (row_live) begin
      row_live <= (row_count != 5'd16);
      row_count <= row_count + 5'd1;
    end
  end

  // row e+1 in the input register completes anchor row e
  assign anchor_valid = row_live && (row_count != 5'd0);
  assign anchor_eta = 4'(row_count - 5'd1);

endmodule
