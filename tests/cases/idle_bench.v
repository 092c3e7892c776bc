`timescale 1ns/1ps

module idle_bench;

  reg clk = 1'b0;
  reg data_in = 1'b0;
  reg busy = 1'b0;
  wire data_out;

  flat_top dut (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
  );

  always #2.5 clk = ~clk;

  always @(negedge clk)
    if (busy)
      data_in <= $random;

  initial begin
    busy = $test$plusargs("busy");
    $dumpfile("idle_bench.vcd");
    $dumpvars(0, idle_bench.dut);
    #500;
    $finish;
  end

endmodule
