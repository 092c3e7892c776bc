VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 unithd 5060 10880 FS DO 195 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5060 13600 N DO 195 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - flop_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10000 10880 ) FS ;
    - flop_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 30000 10880 ) FS ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER met5 ( -800 0 ) ( 800 90000 ) + FIXED ( 20000 50000 ) N ;
    - row_valid + NET row_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 50000 100000 ) N ;
    - xchg_west_in[0] + NET xchg_west_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 0 50000 ) N ;
    - xchg_east_out[0] + NET xchg_east_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 100000 52040 ) N ;
    - list_valid + NET list_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met5 ( -70 -500 ) ( 70 500 ) + PLACED ( 60000 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 10000 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 50000 0 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - chain_middle ( flop_a Q ) ( flop_b SCD ) + USE SIGNAL ;
    - chain_end ( flop_b Q ) + USE SIGNAL ;
END NETS
END DESIGN
