VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eg_finder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2065860 1985640 ) ;
COMPONENTS 4 ;
    - u_tile0 eg_tile + FIXED ( 488060 1166460 ) N ;
    - u_tile1 eg_tile + FIXED ( 881360 1166460 ) N ;
    - u_tile2 eg_tile + FIXED ( 1274200 1166460 ) N ;
    - u_tile3 eg_tile + FIXED ( 1667500 1166460 ) N ;
END COMPONENTS
END DESIGN
