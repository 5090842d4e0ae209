VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ports ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - in_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 10000 ) N ;
    - logic NAND2x1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 18000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 0 10000 ) N ;
    - unused + NET unused + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 0 12000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 20000 10000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( in_buffer A ) + USE SIGNAL ;
    - unused ( PIN unused ) + USE SIGNAL ;
    - a_buffered ( in_buffer Y ) ( logic A ) ( logic B ) + USE SIGNAL ;
    - y_logic ( logic Y ) ( out_buffer A ) + USE SIGNAL ;
    - y ( PIN y ) ( out_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
