VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ports ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - far_buffer BUFx2_ASAP7_75t_L + PLACED ( 9000 10000 ) N ;
    - logic NAND2x1_ASAP7_75t_L + PLACED ( 18000 10000 ) N ;
    - other NAND2x1_ASAP7_75t_L + PLACED ( 1000 14000 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 0 10000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 0 14000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 20000 10000 ) N ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( far_buffer A ) + USE SIGNAL ;
    - a_buffered ( far_buffer Y ) ( logic A ) + USE SIGNAL ;
    - b ( PIN b ) ( other A ) ( other B ) ( logic B ) + USE SIGNAL ;
    - y ( PIN y ) ( logic Y ) + USE SIGNAL ;
END NETS
END DESIGN
