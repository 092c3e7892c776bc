module ownership
  import eg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  cand_valid,
  input  logic [1:0]                  cand_edge,
  input  logic [1:0][31:0]            cand_word,
  input  logic [1:0][SUM22_BITS-1:0]  cand_sum22,
  input  logic [1:0][SUM35_BITS-1:0]  cand_sum35,
  input  logic                        lm_last,
  input  logic [XCHG_BITS-1:0]        facing_west,
  input  logic [XCHG_BITS-1:0]        facing_east,
  output logic [1:0]                  owned_valid,
  output logic [1:0][31:0]            owned_word,
  output logic                        owned_last
);

  // keep: the ownership-rule ECO compares the 3x5 sums and flags held here
  (* keep *) logic [XCHG_BITS-1:0]       west_row;
  (* keep *) logic [XCHG_BITS-1:0]       west_above;
  (* keep *) logic [XCHG_BITS-1:0]       east_row;
  (* keep *) logic [XCHG_BITS-1:0]       east_above;
  (* keep *) logic [1:0][SUM35_BITS-1:0] own_sum35;

  logic [1:0]                  wait_valid;
  logic [1:0]                  wait_edge;
  logic [1:0][31:0]            wait_word;
  logic [1:0][SUM22_BITS-1:0]  wait_sum22;
  logic [1:0][SUM35_BITS-1:0]  wait_sum35;
  logic                        wait_last;
  logic [1:0]                  own_valid;
  logic [1:0]                  own_edge;
  logic [1:0][SUM22_BITS-1:0]  own_sum22;
  logic                        west_wins;
  logic                        east_wins;

  // own seeds wait two cycles for the facing row below
  always_ff @(posedge clk) begin
    wait_word <= cand_word;
    wait_sum22 <= cand_sum22;
    wait_sum35 <= cand_sum35;
    owned_word <= wait_word;
    own_sum22 <= wait_sum22;
    own_sum35 <= wait_sum35;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_edge <= '0;
      wait_last <= 1'b0;
      own_valid <= '0;
      own_edge <= '0;
      owned_last <= 1'b0;
    end else begin
      wait_valid <= cand_valid;
      wait_edge <= cand_edge;
      wait_last <= lm_last;
      own_valid <= wait_valid;
      own_edge <= wait_edge;
      owned_last <= wait_last;
    end
  end

  // facing rows e and e-1, with row e+1 at the inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_row <= '0;
      west_above <= '0;
      east_row <= '0;
      east_above <= '0;
    end else begin
      west_row <= facing_west;
      west_above <= west_row;
      east_row <= facing_east;
      east_above <= east_row;
    end
  end

  // frozen rule: the larger 2x2 sum wins, and an equal sum goes to the lower phi,
  // which is the west side
  always_comb begin
    west_wins = 1'b0;
    east_wins = 1'b0;
    for (int row = 0; row < 3; row++) begin
      logic [XCHG_BITS-1:0] west;
      logic [XCHG_BITS-1:0] east;
      west = (row == 0) ? west_above : (row == 1) ? west_row : facing_west;
      east = (row == 0) ? east_above : (row == 1) ? east_row : facing_east;
      if (west[27] && west[SUM22_BITS-1:0] >= own_sum22[0]) begin
        west_wins = 1'b1;
      end
      if (east[27] && east[SUM22_BITS-1:0] > own_sum22[1]) begin
        east_wins = 1'b1;
      end
    end
  end

  assign owned_valid[0] = own_valid[0] && !(own_edge[0] && west_wins);
  assign owned_valid[1] = own_valid[1] && !(own_edge[1] && east_wins);

endmodule
