module row_distribution
  import eg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  sram_valid,
  input  logic                                  read_valid,
  input  logic                                  read_first,
  input  logic                                  read_ok,
  input  logic [ROW_BITS-1:0]                   read_row,
  input  logic [THRESHOLD_BITS-1:0]             read_threshold,
  input  logic [FRACTION_BITS-1:0]              read_fraction,
  output logic [TILES-1:0][TILE_ROW_BITS-1:0]   row_data,
  output logic                                  row_valid,
  output logic                                  row_first,
  output logic                                  row_early,
  output logic [THRESHOLD_BITS-1:0]             cfg_threshold,
  output logic [FRACTION_BITS-1:0]              cfg_fraction,
  output logic                                  activity
);

  logic row_pass;

  // a row that fails the status check goes out as zeros
  assign row_pass = read_valid && read_ok;

  assign activity = sram_valid || read_valid || row_early || row_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_early <= 1'b0;
      row_valid <= 1'b0;
      row_first <= 1'b0;
      cfg_threshold <= '0;
      cfg_fraction <= '0;
    end else begin
      row_early <= sram_valid;
      row_valid <= read_valid;
      row_first <= read_valid && read_first;
      if (read_valid && read_first) begin
        cfg_threshold <= read_threshold;
        cfg_fraction <= read_fraction;
      end
    end
  end

  // tile t takes link columns 4t to 4t+7
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      row_data[t] <= row_pass ? read_row[4*TOWER_BITS*t +: TILE_ROW_BITS] : '0;
    end
  end

endmodule
