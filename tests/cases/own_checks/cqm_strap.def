VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20480 20480 ) ;
ROW ROW_0 asap7sc7p5t 1080 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 7290 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 7560 N DO 300 BY 1 STEP 54 0 ;
TRACKS X 16 DO 320 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 320 STEP 64 LAYER M7 ;
TRACKS X 12 DO 426 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 320 STEP 64 LAYER M6 ;
VIAS 1 ;
    - via6_7_544_544_7_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 22 22 11  + ROWCOL 7 7  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 7020 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 7020 ) N ;
    - clkbuf_3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 7290 7020 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8100 7020 ) N ;
    - clkbuf_2 BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 12960 7020 ) N ;
    - ff_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 7290 ) FS ;
    - ff_1 SDFHx1_ASAP7_75t_L + PLACED ( 3564 7290 ) FS ;
    - u_and AO22x1_ASAP7_75t_L + PLACED ( 4968 7290 ) FS ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 5508 7290 ) FS ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 5670 7290 ) FS ;
    - ff_2 SDFHx1_ASAP7_75t_L + PLACED ( 8100 7560 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9504 7560 ) N ;
    - u_icg ICGx3_ASAP7_75t_L + PLACED ( 12960 7560 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 9450 7560 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7152 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7536 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M6 RECT ( 0 3840 ) ( 20480 6400 ) ;
    - LAYER M6 RECT ( 0 14080 ) ( 20480 16640 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 6400 20480 ) ;
    - LAYER M7 RECT ( 14080 0 ) ( 16640 20480 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 17280 7290 )
      NEW M6 544 + SHAPE STRIPE ( 1080 12000 ) ( 19400 12000 )
      NEW M7 544 + SHAPE STRIPE ( 10000 1080 ) ( 10000 19400 )
      NEW M6 0 + SHAPE STRIPE ( 10000 12000 ) via6_7_544_544_7_7_78_78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 17280 7020 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7560 ) ( 17280 7560 )
      NEW M6 544 + SHAPE STRIPE ( 1080 10800 ) ( 19400 10800 )
      NEW M7 544 + SHAPE STRIPE ( 11000 1080 ) ( 11000 19400 )
      NEW M6 0 + SHAPE STRIPE ( 11000 10800 ) via6_7_544_544_7_7_78_78 ;
END SPECIALNETS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 42 7152 ) ( 300 7152 ) VIA45
      NEW M5 ( 300 7152 ) ( 300 9000 ) VIA56
      NEW M6 ( 300 9000 ) ( 2196 9000 ) VIA56
      NEW M5 ( 2196 9000 ) ( 2196 7152 ) VIA45
      NEW M4 ( 2196 7152 ) VIA34
      NEW M3 ( 2196 7152 ) VIA23
      NEW M2 ( 2196 7152 ) VIA12 ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_3 A ) ( clkbuf_2 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M1 ( 2412 7152 ) VIA12
      NEW M2 ( 2412 7152 ) VIA23
      NEW M3 ( 2412 7152 ) VIA34
      NEW M4 ( 2412 7152 ) VIA45
      NEW M5 ( 2412 7152 ) ( 2412 10000 ) VIA56
      NEW M6 ( 2412 10000 ) ( 13008 10000 )
      NEW M6 ( 7317 10000 ) VIA56
      NEW M5 ( 7317 10000 ) ( 7317 7152 ) VIA45
      NEW M4 ( 7317 7152 ) VIA34
      NEW M3 ( 7317 7152 ) VIA23
      NEW M2 ( 7317 7152 ) VIA12
      NEW M6 ( 13008 10000 ) VIA56
      NEW M5 ( 13008 10000 ) ( 13008 7152 ) VIA45
      NEW M4 ( 13008 7152 ) VIA34
      NEW M3 ( 13008 7152 ) VIA23
      NEW M2 ( 13008 7152 ) VIA12 ;
    - clknet_3 ( clkbuf_3 Y ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M2 ( 7533 7152 ) ( 8127 * )
      NEW M1 ( 8127 7152 ) VIA12
      NEW M1 ( 7533 7152 ) VIA12 ;
    - clknet_1 ( clkbuf_1 Y ) ( ff_0 CLK ) ( ff_1 CLK ) + USE CLOCK
      + ROUTED M1 ( 8400 7152 ) VIA12
      NEW M2 ( 8400 7152 ) VIA23
      NEW M3 ( 8400 7152 ) ( 8400 7420 ) VIA23
      NEW M2 ( 8400 7420 ) ( 2250 7420 ) VIA12
      NEW M2 ( 3654 7420 ) VIA12 ;
    - clknet_2 ( clkbuf_2 Y ) ( u_icg CLK ) + USE CLOCK
      + ROUTED M1 ( 13200 7152 ) VIA12
      NEW M2 ( 13200 7152 ) VIA23
      NEW M3 ( 13200 7152 ) ( 13200 7716 ) VIA23
      NEW M2 ( 13200 7716 ) VIA12 ;
    - gclk ( u_icg GCLK ) ( ff_2 CLK ) + USE CLOCK
      + ROUTED M1 ( 13900 7700 ) VIA12
      NEW M2 ( 13900 7700 ) ( 8190 7700 ) VIA12 ;
    - n_0 ( ff_0 QN ) ( u_and A1 ) + USE SIGNAL
      + ROUTED M1 ( 3500 7420 ) VIA12
      NEW M2 ( 3500 7420 ) ( 5020 7420 ) VIA12 ;
    - n_1 ( u_inv Y ) ( ff_2 D ) + USE SIGNAL
      + ROUTED M1 ( 5620 7420 ) VIA12
      NEW M2 ( 5620 7420 ) VIA23
      NEW M3 ( 5620 7420 ) VIA34
      NEW M4 ( 5620 7420 ) VIA45
      NEW M5 ( 5620 7420 ) ( 5620 7488 ) VIA56
      NEW M6 ( 5620 7488 ) ( 7008 7488 ) VIA67
      NEW M7 ( 7008 7488 ) ( 7008 7680 ) VIA67
      NEW M6 ( 7008 7680 ) ( 8420 7680 ) VIA56
      NEW M5 ( 8420 7680 ) VIA45
      NEW M4 ( 8420 7680 ) VIA34
      NEW M3 ( 8420 7680 ) VIA23
      NEW M2 ( 8420 7680 ) VIA12 ;
    - scan_en ( PIN scan_en ) ( ff_0 SE ) ( ff_1 SE ) ( ff_2 SE ) ( u_icg SE ) + USE SIGNAL
      + ROUTED M4 ( 42 7536 ) ( 12960 7536 ) ;
END NETS
END DESIGN
