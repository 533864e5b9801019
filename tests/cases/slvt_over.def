VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 120 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_b NAND2x1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 3780 2160 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN
