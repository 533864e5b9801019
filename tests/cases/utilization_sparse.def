VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 120 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
END COMPONENTS
END DESIGN
