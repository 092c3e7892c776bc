module exchange
  import eg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  tile_id,
  input  logic [5:0]                  seed_pass,
  input  logic [5:0][SUM22_BITS-1:0]  seed_sum22,
  input  logic [5:0][SUM35_BITS-1:0]  seed_sum35,
  input  logic [4:1]                  local_max,
  input  logic                        lm_valid,
  input  logic [XCHG_BITS-1:0]        xchg_west_in,
  input  logic [XCHG_BITS-1:0]        xchg_east_in,
  output logic [XCHG_BITS-1:0]        xchg_west_out,
  output logic [XCHG_BITS-1:0]        xchg_east_out,
  output logic [XCHG_BITS-1:0]        facing_west,
  output logic [XCHG_BITS-1:0]        facing_east
);

  // keep: the ownership-rule ECO compares the 3x5 sums and flags held here
  (* keep *) logic [XCHG_BITS-1:0] facing_west_q;
  (* keep *) logic [XCHG_BITS-1:0] facing_east_q;

  logic [XCHG_BITS-1:0] card_edge_west;
  logic [XCHG_BITS-1:0] card_edge_east;

  function automatic logic [XCHG_BITS-1:0] seed_word(input logic pass, input logic maximum,
                                                     input logic [SUM35_BITS-1:0] sum35,
                                                     input logic [SUM22_BITS-1:0] sum22);
    return pass ? {1'b1, maximum, sum35, sum22} : '0;
  endfunction

  // edge seeds out, in the local-maximum stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xchg_west_out <= '0;
      xchg_east_out <= '0;
      card_edge_west <= '0;
      card_edge_east <= '0;
    end else begin
      xchg_west_out <= seed_word(seed_pass[1], local_max[1], seed_sum35[1], seed_sum22[1]);
      xchg_east_out <= seed_word(seed_pass[4], local_max[4], seed_sum35[4], seed_sum22[4]);
      card_edge_west <= seed_word(seed_pass[0], 1'b1, seed_sum35[0], seed_sum22[0]);
      card_edge_east <= seed_word(seed_pass[5], 1'b1, seed_sum35[5], seed_sum22[5]);
    end
  end

  // facing seeds in
  // tiles 0 and 3 form their card-edge facing seeds from the halo columns and
  // load them here, so they arrive in the same cycle as an exchanged seed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      facing_west_q <= '0;
      facing_east_q <= '0;
    end else if (!lm_valid) begin
      facing_west_q <= '0;
      facing_east_q <= '0;
    end else begin
      facing_west_q <= (tile_id == 2'd0) ? card_edge_west : xchg_west_in;
      facing_east_q <= (tile_id == 2'd3) ? card_edge_east : xchg_east_in;
    end
  end

  assign facing_west = facing_west_q;
  assign facing_east = facing_east_q;

endmodule
