VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 5 ;
    - u_in sg13g2_buf_2 + PLACED ( 1920 3780 ) N ;
    - u_hold sg13g2_dlygate4sd3_1 + PLACED ( 5760 3780 ) N ;
    - u_flop\[0\] sg13g2_sdfrbpq_2 + PLACED ( 1920 7560 ) FS ;
    - u_out sg13g2_inv_1 + PLACED ( 11520 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 13440 3780 ) N ;
END COMPONENTS
END DESIGN
