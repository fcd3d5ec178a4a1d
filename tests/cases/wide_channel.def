VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6333120 1415340 ) ;
COMPONENTS 4 ;
    - u_quadrant0 tdca_quadrant + FIXED ( 0 20000 ) N ;
    - u_quadrant1 tdca_quadrant + FIXED ( 1591200 20000 ) N ;
    - u_quadrant2 tdca_quadrant + FIXED ( 3190560 20000 ) N ;
    - u_quadrant3 tdca_quadrant + FIXED ( 4781760 20000 ) N ;
END COMPONENTS
END DESIGN
