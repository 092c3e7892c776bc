VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 46000 27200 ) ;
ROW ROW_0 unithd 0 0 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 100 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
    - buffer_0 sky130_fd_sc_hd__buf_1 + PLACED ( 4600 0 ) N ;
END COMPONENTS
END DESIGN
