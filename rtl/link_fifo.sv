module link_fifo
  import eg_pkg::*;
(
  input  logic                clk,
  input  logic                storage_clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                push,
  input  logic [TOWER_BITS:0] push_word,
  input  logic                pop,
  output logic [TOWER_BITS:0] head_word,
  output logic                not_empty,
  output logic                full
);

  localparam int DEPTH = 8;

  logic [TOWER_BITS:0] storage [DEPTH];
  logic [2:0]          write_pointer;
  logic [2:0]          read_pointer;
  logic [3:0]          count;
  logic                accept;

  assign full = count[3];
  assign not_empty = count != 4'd0;
  assign head_word = storage[read_pointer];

  // a word pushed into a full FIFO is dropped unless the head leaves in the same cycle
  assign accept = push && (!full || pop);

  // A pushed word is written even when it is dropped or the FIFO is flushed, so that the
  // 2,080 storage enables leave the all-link row decision. Either way the write is dead: a
  // flush clears the pointers in the same edge, and a word dropped at a full FIFO of an
  // active link is an overflow, which flushes every FIFO in that edge.
  always_ff @(posedge storage_clk) begin
    if (push) begin
      storage[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, pop};
    end
  end

endmodule
