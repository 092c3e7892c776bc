module isolation
  import eg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  tile_id,
  input  logic [FRACTION_BITS-1:0]    fraction,
  input  logic [4:1][SUM22_BITS-1:0]  sum22,
  input  logic [4:1][SUM22_BITS-1:0]  seed_sum22,
  input  logic [4:1][SUM35_BITS-1:0]  seed_sum35,
  input  logic [4:1]                  seed_veto,
  input  logic [4:1]                  seed_fine,
  input  logic                        seed_valid,
  input  logic [3:0]                  seed_eta,
  input  logic [4:1]                  local_max,
  output logic [1:0]                  cand_valid,
  output logic [1:0]                  cand_edge,
  output logic [1:0][31:0]            cand_word,
  output logic [1:0][SUM22_BITS-1:0]  cand_sum22,
  output logic [1:0][SUM35_BITS-1:0]  cand_sum35,
  output logic                        lm_valid,
  output logic                        lm_last
);

  logic [4:1][SUM22_BITS-1:0] quota;
  logic [4:1]                 isolated;
  logic [4:1][31:0]           word;

  // (s35 - s22) * 256 <= fraction * s22 holds exactly when
  // s35 - s22 <= floor(fraction * s22 / 256), so only the upper product bits are kept
  always_ff @(posedge clk) begin
    for (int c = 1; c <= 4; c++) begin
      logic [SUM22_BITS+FRACTION_BITS-1:0] product;
      product = sum22[c] * fraction;
      quota[c] <= product[SUM22_BITS+FRACTION_BITS-1:8];
    end
  end

  // isolation and candidate word
  always_comb begin
    for (int c = 1; c <= 4; c++) begin
      logic over22;
      logic over35;
      over22 = seed_sum22[c] > SUM22_BITS'(1023);
      over35 = seed_sum35[c] > SUM35_BITS'(1023);
      isolated[c] = (seed_sum35[c] - SUM35_BITS'(seed_sum22[c])) <= SUM35_BITS'(quota[c]);
      word[c][31:22] = over22 ? 10'd1023 : seed_sum22[c][9:0];
      word[c][21:12] = over35 ? 10'd1023 : seed_sum35[c][9:0];
      word[c][11:8] = seed_eta;
      word[c][7:4] = {tile_id, 2'(c - 1)};
      word[c][3] = isolated[c];
      word[c][2] = seed_veto[c];
      word[c][1] = seed_fine[c];
      word[c][0] = over22 || over35;
    end
  end

  // local maxima are never adjacent, so one slot per half of the tile is enough
  always_ff @(posedge clk) begin
    cand_word[0] <= local_max[1] ? word[1] : word[2];
    cand_sum22[0] <= local_max[1] ? seed_sum22[1] : seed_sum22[2];
    cand_sum35[0] <= local_max[1] ? seed_sum35[1] : seed_sum35[2];
    cand_word[1] <= local_max[4] ? word[4] : word[3];
    cand_sum22[1] <= local_max[4] ? seed_sum22[4] : seed_sum22[3];
    cand_sum35[1] <= local_max[4] ? seed_sum35[4] : seed_sum35[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      cand_edge <= '0;
      lm_valid <= 1'b0;
      lm_last <= 1'b0;
    end else begin
      cand_valid[0] <= local_max[1] || local_max[2];
      cand_valid[1] <= local_max[3] || local_max[4];
      cand_edge[0] <= local_max[1];
      cand_edge[1] <= local_max[4];
      lm_valid <= seed_valid;
      lm_last <= seed_valid && (seed_eta == 4'd15);
    end
  end

endmodule
