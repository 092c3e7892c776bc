module window_sum
  import eg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [TILE_ROW_BITS-1:0]        row,
  input  logic                            anchor_valid,
  input  logic [3:0]                      anchor_eta,
  output logic [5:0][SUM22_BITS-1:0]      sum22,
  output logic [5:0][SUM35_BITS-1:0]      sum35,
  output logic [4:1]                      veto,
  output logic [4:1]                      fine,
  output logic                            sum_valid,
  output logic [3:0]                      sum_eta
);

  // column c is anchor column 4t-1+c, and its 2x2 starts at row column c+1
  function automatic logic [9:0] energy(input logic [TILE_ROW_BITS-1:0] data, input int column);
    return data[column*TOWER_BITS +: 10];
  endfunction

  function automatic logic [SUM35_BITS-2:0] row_sum5(input logic [TILE_ROW_BITS-1:0] data, input int c);
    logic [SUM35_BITS-2:0] total;
    total = '0;
    for (int k = c - 1; k <= c + 3; k++) begin
      if (k >= 0 && k < TILE_COLUMNS) begin
        total = total + (SUM35_BITS-1)'(energy(data, k));
      end
    end
    return total;
  endfunction

  logic [5:0][SUM22_BITS-2:0] pair22;
  logic [5:0][SUM35_BITS-2:0] row35;
  logic [5:0][SUM35_BITS-1:0] rows35;
  logic [4:1]                 pair_veto;
  logic [4:1]                 pair_fine;

  // previous row: 2x2 half, 5-wide row sums of this and the row before
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      pair22[c] <= (SUM22_BITS-1)'(energy(row, c + 1)) + (SUM22_BITS-1)'(energy(row, c + 2));
      row35[c] <= row_sum5(row, c);
      rows35[c] <= row35[c] + row_sum5(row, c);
    end
    for (int c = 1; c <= 4; c++) begin
      pair_veto[c] <= row[(c + 1)*TOWER_BITS + 10] | row[(c + 2)*TOWER_BITS + 10];
      pair_fine[c] <= row[(c + 1)*TOWER_BITS + 11];
    end
  end

  // sums of anchor row e, with row e+1 in the input register
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      sum22[c] <= SUM22_BITS'(pair22[c]) + SUM22_BITS'(energy(row, c + 1)) + SUM22_BITS'(energy(row, c + 2));
      sum35[c] <= rows35[c] + row_sum5(row, c);
    end
    for (int c = 1; c <= 4; c++) begin
      veto[c] <= pair_veto[c] | row[(c + 1)*TOWER_BITS + 10] | row[(c + 2)*TOWER_BITS + 10];
      fine[c] <= pair_fine[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_eta <= '0;
    end else begin
      sum_valid <= anchor_valid;
      sum_eta <= anchor_eta;
    end
  end

endmodule
