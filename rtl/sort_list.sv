module sort_list
  import eg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  owned_valid,
  input  logic [1:0][31:0]            owned_word,
  input  logic                        owned_last,
  output logic [LIST_DEPTH-1:0]       entry_valid,
  output logic [LIST_DEPTH-1:0][31:0] entry_word,
  output logic                        complete
);

  localparam int KEY_BITS = 28;

  function automatic logic [KEY_BITS-1:0] order_key(input logic [31:0] word);
    return {word[31:12], ~word[11:4]};
  endfunction

  logic                  first_is_0;
  logic [31:0]           high_word;
  logic [31:0]           low_word;
  logic                  high_valid;
  logic                  low_valid;
  logic [LIST_DEPTH-1:0] beats_0;
  logic [LIST_DEPTH-1:0] beats_1;
  logic [LIST_DEPTH-1:0] high_ahead;
  logic [LIST_DEPTH-1:0] low_ahead;
  logic [LIST_DEPTH-1:0] high_ahead_shift1;
  logic [LIST_DEPTH-1:0] low_ahead_shift1;
  logic [LIST_DEPTH-1:0] low_ahead_shift2;
  logic [LIST_DEPTH-1:0] valid_shift1;
  logic [LIST_DEPTH-1:0] valid_shift2;
  logic [LIST_DEPTH-1:0][31:0] word_shift1;
  logic [LIST_DEPTH-1:0][31:0] word_shift2;
  logic [LIST_DEPTH-1:0] next_valid;
  logic [LIST_DEPTH-1:0][31:0] next_word;

  // order the two new candidates
  assign first_is_0 = owned_valid[0] && (!owned_valid[1] || order_key(owned_word[0]) > order_key(owned_word[1]));
  assign high_word = first_is_0 ? owned_word[0] : owned_word[1];
  assign low_word = first_is_0 ? owned_word[1] : owned_word[0];
  assign high_valid = owned_valid[0] || owned_valid[1];
  assign low_valid = owned_valid[0] && owned_valid[1];

  // compare both against every entry, an empty entry loses
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      beats_0[i] = !entry_valid[i] || order_key(owned_word[0]) > order_key(entry_word[i]);
      beats_1[i] = !entry_valid[i] || order_key(owned_word[1]) > order_key(entry_word[i]);
      high_ahead[i] = high_valid && (first_is_0 ? beats_0[i] : beats_1[i]);
      low_ahead[i] = low_valid && (first_is_0 ? beats_1[i] : beats_0[i]);
    end
  end

  // entry i moves down by the number of new candidates ahead of it
  // a suffix n marks the same signal of entry i-n
  assign high_ahead_shift1 = {high_ahead[LIST_DEPTH-2:0], 1'b0};
  assign low_ahead_shift1 = {low_ahead[LIST_DEPTH-2:0], 1'b0};
  assign low_ahead_shift2 = {low_ahead[LIST_DEPTH-3:0], 2'b0};
  assign valid_shift1 = {entry_valid[LIST_DEPTH-2:0], 1'b0};
  assign valid_shift2 = {entry_valid[LIST_DEPTH-3:0], 2'b0};
  assign word_shift1 = {entry_word[LIST_DEPTH-2:0], 32'd0};
  assign word_shift2 = {entry_word[LIST_DEPTH-3:0], 64'd0};

  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (!high_ahead[i]) begin
        next_valid[i] = entry_valid[i];
        next_word[i] = entry_word[i];
      end else if (!high_ahead_shift1[i]) begin
        next_valid[i] = 1'b1;
        next_word[i] = high_word;
      end else if (!low_ahead_shift1[i]) begin
        next_valid[i] = valid_shift1[i];
        next_word[i] = word_shift1[i];
      end else if (!low_ahead_shift2[i]) begin
        next_valid[i] = 1'b1;
        next_word[i] = low_word;
      end else begin
        next_valid[i] = valid_shift2[i];
        next_word[i] = word_shift2[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_word <= next_word;
  end

  // the list is handed to the output register and emptied after anchor row 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      complete <= 1'b0;
    end else begin
      complete <= owned_last;
      if (complete) begin
        entry_valid <= '0;
      end else begin
        entry_valid <= next_valid;
      end
    end
  end

endmodule
