VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 340 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 340 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - ff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - ff_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1212 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( ff_0 CLK ) ( ff_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
