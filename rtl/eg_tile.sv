module eg_tile
  import eg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,
  input  logic [TILE_ROW_BITS-1:0]  row_data,
  input  logic                      row_valid,
  input  logic                      row_first,
  input  logic                      row_early,
  input  logic [THRESHOLD_BITS-1:0] cfg_threshold,
  input  logic [FRACTION_BITS-1:0]  cfg_fraction,
  input  logic [1:0]                cfg_tile_id,
  output logic [XCHG_BITS-1:0]      xchg_west_out,
  input  logic [XCHG_BITS-1:0]      xchg_west_in,
  output logic [XCHG_BITS-1:0]      xchg_east_out,
  input  logic [XCHG_BITS-1:0]      xchg_east_in,
  output logic [31:0]               list_data,
  output logic                      list_valid,
  output logic                      list_start
);

  // the last row is at t0+14 and the last list word at t0+22+LIST_DEPTH
  localparam int HOLD_CYCLES = LIST_DEPTH + 8;

  logic                        gated_clk;
  logic                        clock_enable;
  logic [4:0]                  hold_count;

  logic [TILE_ROW_BITS-1:0]    row;
  logic                        anchor_valid;
  logic [3:0]                  anchor_eta;
  logic [THRESHOLD_BITS-1:0]   threshold;
  logic [FRACTION_BITS-1:0]    fraction;

  logic [5:0][SUM22_BITS-1:0]  sum22;
  logic [5:0][SUM35_BITS-1:0]  sum35;
  logic [4:1]                  veto;
  logic [4:1]                  fine;
  logic                        sum_valid;
  logic [3:0]                  sum_eta;

  logic [5:0]                  seed_pass;
  logic [5:0][SUM22_BITS-1:0]  seed_sum22;
  logic [5:0][SUM35_BITS-1:0]  seed_sum35;
  logic [4:1]                  seed_veto;
  logic [4:1]                  seed_fine;
  logic                        seed_valid;
  logic [3:0]                  seed_eta;
  logic [4:1]                  local_max;

  logic [1:0]                  cand_valid;
  logic [1:0]                  cand_edge;
  logic [1:0][31:0]            cand_word;
  logic [1:0][SUM22_BITS-1:0]  cand_sum22;
  logic [1:0][SUM35_BITS-1:0]  cand_sum35;
  logic                        lm_valid;
  logic                        lm_last;

  logic [XCHG_BITS-1:0]        facing_west;
  logic [XCHG_BITS-1:0]        facing_east;

  logic [1:0]                  owned_valid;
  logic [1:0][31:0]            owned_word;
  logic                        owned_last;

  logic [LIST_DEPTH-1:0]       entry_valid;
  logic [LIST_DEPTH-1:0][31:0] entry_word;
  logic                        complete;

  // clock gate at the clock port, also on during reset so that a reset without a falling edge still clears the tile
  assign clock_enable = row_early || (hold_count != '0) || !rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (row_valid) begin
      hold_count <= 5'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  // scan chains are stitched in the flow
  assign scan_out = '0;

  row_input u_row_input (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .row_data      (row_data),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .cfg_threshold (cfg_threshold),
    .cfg_fraction  (cfg_fraction),
    .row           (row),
    .anchor_valid  (anchor_valid),
    .anchor_eta    (anchor_eta),
    .threshold     (threshold),
    .fraction      (fraction)
  );

  window_sum u_window_sum (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .row          (row),
    .anchor_valid (anchor_valid),
    .anchor_eta   (anchor_eta),
    .sum22        (sum22),
    .sum35        (sum35),
    .veto         (veto),
    .fine         (fine),
    .sum_valid    (sum_valid),
    .sum_eta      (sum_eta)
  );

  seed_test u_seed_test (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .threshold  (threshold),
    .sum22      (sum22),
    .sum35      (sum35),
    .veto       (veto),
    .fine       (fine),
    .sum_valid  (sum_valid),
    .sum_eta    (sum_eta),
    .seed_pass  (seed_pass),
    .seed_sum22 (seed_sum22),
    .seed_sum35 (seed_sum35),
    .seed_veto  (seed_veto),
    .seed_fine  (seed_fine),
    .seed_valid (seed_valid),
    .seed_eta   (seed_eta),
    .local_max  (local_max)
  );

  isolation u_isolation (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .tile_id    (cfg_tile_id),
    .fraction   (fraction),
    .sum22      (sum22[4:1]),
    .seed_sum22 (seed_sum22[4:1]),
    .seed_sum35 (seed_sum35[4:1]),
    .seed_veto  (seed_veto),
    .seed_fine  (seed_fine),
    .seed_valid (seed_valid),
    .seed_eta   (seed_eta),
    .local_max  (local_max),
    .cand_valid (cand_valid),
    .cand_edge  (cand_edge),
    .cand_word  (cand_word),
    .cand_sum22 (cand_sum22),
    .cand_sum35 (cand_sum35),
    .lm_valid   (lm_valid),
    .lm_last    (lm_last)
  );

  exchange u_exchange (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .tile_id       (cfg_tile_id),
    .seed_pass     (seed_pass),
    .seed_sum22    (seed_sum22),
    .seed_sum35    (seed_sum35),
    .local_max     (local_max),
    .lm_valid      (lm_valid),
    .xchg_west_in  (xchg_west_in),
    .xchg_east_in  (xchg_east_in),
    .xchg_west_out (xchg_west_out),
    .xchg_east_out (xchg_east_out),
    .facing_west   (facing_west),
    .facing_east   (facing_east)
  );

  ownership u_ownership (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .cand_valid  (cand_valid),
    .cand_edge   (cand_edge),
    .cand_word   (cand_word),
    .cand_sum22  (cand_sum22),
    .cand_sum35  (cand_sum35),
    .lm_last     (lm_last),
    .facing_west (facing_west),
    .facing_east (facing_east),
    .owned_valid (owned_valid),
    .owned_word  (owned_word),
    .owned_last  (owned_last)
  );

  sort_list u_sort_list (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .owned_valid (owned_valid),
    .owned_word  (owned_word),
    .owned_last  (owned_last),
    .entry_valid (entry_valid),
    .entry_word  (entry_word),
    .complete    (complete)
  );

  list_output u_list_output (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .complete    (complete),
    .entry_valid (entry_valid),
    .entry_word  (entry_word),
    .list_data   (list_data),
    .list_valid  (list_valid),
    .list_start  (list_start)
  );

endmodule
