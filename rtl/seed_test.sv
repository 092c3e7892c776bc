module seed_test
  import eg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [THRESHOLD_BITS-1:0]   threshold,
  input  logic [5:0][SUM22_BITS-1:0]  sum22,
  input  logic [5:0][SUM35_BITS-1:0]  sum35,
  input  logic [4:1]                  veto,
  input  logic [4:1]                  fine,
  input  logic                        sum_valid,
  input  logic [3:0]                  sum_eta,
  output logic [5:0]                  seed_pass,
  output logic [5:0][SUM22_BITS-1:0]  seed_sum22,
  output logic [5:0][SUM35_BITS-1:0]  seed_sum35,
  output logic [4:1]                  seed_veto,
  output logic [4:1]                  seed_fine,
  output logic                        seed_valid,
  output logic [3:0]                  seed_eta,
  output logic [4:1]                  local_max
);

  logic [4:1][SUM22_BITS-1:0] above_sum22;
  logic                       above_valid;

  // threshold test of anchor row e
  always_ff @(posedge clk) begin
    seed_sum22 <= sum22;
    seed_sum35 <= sum35;
    seed_veto <= veto;
    seed_fine <= fine;
    for (int c = 1; c <= 4; c++) begin
      above_sum22[c] <= seed_sum22[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pass <= '0;
      seed_valid <= 1'b0;
      seed_eta <= '0;
      above_valid <= 1'b0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        seed_pass[c] <= sum_valid && (sum22[c] != '0) && (sum22[c] >= threshold);
      end
      seed_valid <= sum_valid;
      seed_eta <= sum_eta;
      above_valid <= seed_valid;
    end
  end

  // local maximum against rows e-1 and e+1 and the own anchor columns
  // a neighbour at lower eta, or at the same eta and lower phi, wins a tie
  always_comb begin
    for (int c = 1; c <= 4; c++) begin
      logic beaten;
      beaten = 1'b0;
      for (int n = c - 1; n <= c + 1; n++) begin
        if (n >= 1 && n <= 4) begin
          if (above_valid && above_sum22[n] >= seed_sum22[c]) begin
            beaten = 1'b1;
          end
          if (sum_valid && sum22[n] > seed_sum22[c]) begin
            beaten = 1'b1;
          end
        end
      end
      if (c > 1 && seed_sum22[c-1] >= seed_sum22[c]) begin
        beaten = 1'b1;
      end
      if (c < 4 && seed_sum22[c+1] > seed_sum22[c]) begin
        beaten = 1'b1;
      end
      local_max[c] = seed_pass[c] && !beaten;
    end
  end

endmodule
