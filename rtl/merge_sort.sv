module merge_sort
  import eg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [TILES-1:0][31:0] list_data,
  input  logic [TILES-1:0]       list_valid,
  input  logic [TILES-1:0]       list_start,
  output logic [31:0]            cand_data,
  output logic                   cand_valid,
  output logic                   cand_first,
  output logic                   activity
);

  logic [TILES-1:0]       head_valid;
  logic [TILES-1:0][31:0] head_word;
  logic [TILES-1:0][27:0] head_key;
  logic [TILES-1:0]       beats [TILES];
  logic [TILES-1:0]       winner;
  logic [TILES-1:0]       pop;
  logic [31:0]            selected;
  logic                   stream_start;
  logic                   active;
  logic                   first_pending;
  logic [3:0]             word_count;
  logic                   emit;
  logic                   done;

  // all tiles start their streams in the same cycle
  assign stream_start = |list_start;

  for (genvar t = 0; t < TILES; t++) begin : g_stream
    stream_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (stream_start || done),
      .push       (list_valid[t]),
      .push_word  (list_data[t]),
      .pop        (pop[t]),
      .head_valid (head_valid[t]),
      .head_word  (head_word[t])
    );

    assign head_key[t] = {head_word[t][31:12], ~head_word[t][11:4]};
  end

  // highest head, equal keys go to the lower tile
  for (genvar i = 0; i < TILES; i++) begin : g_row
    for (genvar j = 0; j < TILES; j++) begin : g_column
      if (i == j) begin : g_self
        assign beats[i][j] = 1'b1;
      end else if (i < j) begin : g_lower
        assign beats[i][j] = !head_valid[j] || head_key[i] >= head_key[j];
      end else begin : g_higher
        assign beats[i][j] = !head_valid[j] || head_key[i] > head_key[j];
      end
    end
    assign winner[i] = head_valid[i] && &beats[i];
  end

  assign emit = active && |head_valid;
  assign pop = emit ? winner : '0;
  assign done = active && (!(|head_valid) || word_count == 4'(OUTPUT_WORDS - 1));

  always_comb begin
    selected = '0;
    for (int t = 0; t < TILES; t++) begin
      selected = selected | ({32{winner[t]}} & head_word[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first_pending <= 1'b0;
      word_count <= '0;
    end else if (stream_start) begin
      active <= 1'b1;
      first_pending <= 1'b1;
      word_count <= '0;
    end else begin
      if (done) begin
        active <= 1'b0;
      end
      if (emit) begin
        first_pending <= 1'b0;
        word_count <= word_count + 4'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_data <= '0;
    end else begin
      cand_valid <= emit;
      cand_first <= emit && first_pending;
      cand_data <= emit ? selected : '0;
    end
  end

  assign activity = stream_start || |list_valid || active || cand_valid;

endmodule
