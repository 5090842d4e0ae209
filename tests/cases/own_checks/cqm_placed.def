VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5994 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 71 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 71 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - ff_0 SDFHx1_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
    - u_and AO22x1_ASAP7_75t_L + PLACED ( 2646 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 3186 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 3348 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - ff_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 2268 1350 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - n_0 ( ff_0 QN ) ( u_and A1 ) + USE SIGNAL ;
    - n_1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
END NETS
END DESIGN
