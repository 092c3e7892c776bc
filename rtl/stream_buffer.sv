module stream_buffer
  import eg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [31:0] push_word,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_word
);

  logic [LIST_DEPTH-1:0]       entry_valid;
  logic [31:0]                 entry_word [LIST_DEPTH];
  logic [LIST_DEPTH-1:0]       kept_valid;
  logic [31:0]                 kept_word [LIST_DEPTH];
  logic [LIST_DEPTH-1:0]       load;

  // shift on pop, so the head is always entry 0
  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_entry
    if (i == LIST_DEPTH - 1) begin : g_last
      assign kept_valid[i] = !clear && !pop && entry_valid[i];
      assign kept_word[i] = entry_word[i];
    end else begin : g_inner
      assign kept_valid[i] = !clear && (pop ? entry_valid[i+1] : entry_valid[i]);
      assign kept_word[i] = pop ? entry_word[i+1] : entry_word[i];
    end

    if (i == 0) begin : g_head
      assign load[i] = push && !kept_valid[i];
    end else begin : g_tail
      assign load[i] = push && !kept_valid[i] && kept_valid[i-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= kept_valid[i] || load[i];
      end
    end

    always_ff @(posedge clk) begin
      entry_word[i] <= load[i] ? push_word : kept_word[i];
    end
  end

  assign head_valid = entry_valid[0];
  assign head_word = entry_word[0];

endmodule
