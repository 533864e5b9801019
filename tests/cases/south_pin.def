VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222480 140670 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4040 BY 1 STEP 54 0 ;
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 111252 140550 ) N ;
    - eg_tvalid + NET eg_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 222360 100044 ) N ;
    - in_tvalid + NET in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 60012 120 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - eg_tvalid ( PIN eg_tvalid ) + USE SIGNAL ;
    - in_tvalid ( PIN in_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
