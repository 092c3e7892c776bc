// Under Verilator the PDK's sequential UDPs lose their delay and can change before other
// registers on the same edge sample them. These modules take the place of those UDPs.

module sky130_fd_sc_hd__udp_dff$P (Q, D, CLK);
  output reg Q;
  input D;
  input CLK;

  always @(posedge CLK)
    Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (Q, D, CLK, RESET);
  output reg Q;
  input D;
  input CLK;
  input RESET;

  always @(posedge CLK or posedge RESET)
    if (RESET)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (Q, D, CLK, SET);
  output reg Q;
  input D;
  input CLK;
  input SET;

  always @(posedge CLK or posedge SET)
    if (SET)
      Q <= 1'b1;
    else
      Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (Q, D, GATE);
  output reg Q;
  input D;
  input GATE;

  always_latch
    if (GATE)
      Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (Q, D, GATE);
  output reg Q;
  input D;
  input GATE;

  always_latch
    if (GATE)
      Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (Q, D, GATE, RESET);
  output reg Q;
  input D;
  input GATE;
  input RESET;

  always_latch
    if (RESET)
      Q = 1'b0;
    else if (GATE)
      Q = D;
endmodule

// set wins over reset; unlike the UDP, releasing set while reset is held leaves Q at one
module sky130_fd_sc_hd__udp_dff$NSR (Q, SET, RESET, CLK_N, D);
  output reg Q;
  input SET;
  input RESET;
  input CLK_N;
  input D;

  always @(posedge CLK_N or posedge SET or posedge RESET)
    if (SET)
      Q <= 1'b1;
    else if (RESET)
      Q <= 1'b0;
    else
      Q <= D;
endmodule
