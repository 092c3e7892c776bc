VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - clock_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 10120 48960 ) N ;
    - clock_gate sky130_fd_sc_hd__dlclkp_1 + PLACED ( 30360 48960 ) N ;
    - input_register sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 10880 ) N ;
    - gated_register sky130_fd_sc_hd__dfxtp_1 + PLACED ( 60720 21760 ) N ;
    - free_register sky130_fd_sc_hd__dfxbp_1 + PLACED ( 40480 81600 ) N ;
    - output_register sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80960 48960 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 50000 99500 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 10000 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 50000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 99500 50000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_net ( clock_root X ) ( clock_gate CLK ) ( input_register CLK ) ( free_register CLK ) + USE CLOCK ;
    - gated_clock ( clock_gate GCLK ) ( gated_register CLK ) ( output_register CLK ) + USE CLOCK ;
    - din ( PIN din ) ( input_register D ) + USE SIGNAL ;
    - enable ( PIN enable ) ( clock_gate GATE ) + USE SIGNAL ;
    - first ( input_register Q ) ( gated_register D ) + USE SIGNAL ;
    - second ( gated_register Q ) ( free_register D ) + USE SIGNAL ;
    - third ( free_register Q ) ( output_register D ) + USE SIGNAL ;
    - dout ( output_register Q ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
