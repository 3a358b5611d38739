VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
- m TESTM + PLACED ( 0 0 ) N ;
- g sky130_fd_sc_hd__inv_1 + PLACED ( 40020 8160 ) N ;
END COMPONENTS
NETS 1 ;
- n1 ( m Y ) ( m A )
  + ROUTED met2 ( 19500 9500 ) ( 90000 * ) ( * 2500 ) ( 19500 * ) ;
END NETS
END DESIGN
