module list_output
  import eg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        complete,
  input  logic [LIST_DEPTH-1:0]       entry_valid,
  input  logic [LIST_DEPTH-1:0][31:0] entry_word,
  output logic [31:0]                 list_data,
  output logic                        list_valid,
  output logic                        list_start
);

  logic [LIST_DEPTH-1:0]       stream_valid;
  logic [LIST_DEPTH-1:0][31:0] stream_word;

  // copy the finished list, then shift it out highest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= '0;
      stream_word <= '0;
      list_start <= 1'b0;
    end else begin
      list_start <= complete;
      if (complete) begin
        stream_valid <= entry_valid;
        for (int i = 0; i < LIST_DEPTH; i++) begin
          stream_word[i] <= entry_valid[i] ? entry_word[i] : 32'd0;
        end
      end else begin
        stream_valid <= {1'b0, stream_valid[LIST_DEPTH-1:1]};
        stream_word <= {32'd0, stream_word[LIST_DEPTH-1:1]};
      end
    end
  end

  assign list_data = stream_word[0];
  assign list_valid = stream_valid[0];

endmodule
