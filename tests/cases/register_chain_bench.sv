`timescale 1ns/1ps

module register_chain_bench;

  reg clk = 1'b0;
  reg data_in = 1'b0;
  reg [4:0] history = '0;
  reg model_stage = 1'b0;
  integer errors = 0;
  wire branch_a;
  wire branch_b;
  wire branch_clk;
  wire gated_clk;
  wire [3:0] cell_stage;

  always #5 clk = ~clk;

  // clock tree
  sky130_fd_sc_hd__clkbuf_16 root_buffer (.A(clk), .X(branch_a));
  sky130_fd_sc_hd__clkbuf_16 branch_buffer (.A(branch_a), .X(branch_b));
  sky130_fd_sc_hd__clkbuf_16 leaf_buffer (.A(branch_b), .X(branch_clk));
  sky130_fd_sc_hd__sdlclkp_4 clock_gate (.CLK(branch_a), .GATE(1'b1), .SCE(1'b0), .GCLK(gated_clk));

  // chain across the branches
  sky130_fd_sc_hd__sdfxtp_1 stage_0 (.CLK(clk), .D(data_in), .SCD(1'b0), .SCE(1'b0), .Q(cell_stage[0]));
  sky130_fd_sc_hd__sdfrbp_1 stage_1 (.CLK(branch_clk), .D(cell_stage[0]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1),
                                     .Q(cell_stage[1]), .Q_N());
  sky130_fd_sc_hd__sedfxbp_1 stage_2 (.CLK(gated_clk), .D(cell_stage[1]), .DE(1'b1), .SCD(1'b0), .SCE(1'b0),
                                      .Q(cell_stage[2]), .Q_N());
  sky130_fd_sc_hd__sdfstp_1 stage_3 (.CLK(clk), .D(cell_stage[2]), .SCD(1'b0), .SCE(1'b0), .SET_B(1'b1), .Q(cell_stage[3]));

  // input register of a behavioral macro model
  always @(posedge gated_clk)
    model_stage <= cell_stage[3];

  always @(negedge clk) begin
    if (model_stage !== history[4]) begin
      $display("%0t: last stage %b, expected %b", $realtime, model_stage, history[4]);
      errors = errors + 1;
    end
    data_in = $random;
  end

  always @(posedge clk)
    history <= {history[3:0], data_in};

  initial begin
    #1000;
    if (errors == 0)
      $display("CHAIN PASS");
    else
      $display("CHAIN FAIL");
    $finish;
  end

endmodule
