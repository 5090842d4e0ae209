VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 40000 ) ;
COMPONENTS 18 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 1000 10000 ) N ;
    - u_cfg_clock.u_icg ICGx3_ASAP7_75t_R + PLACED ( 15000 12000 ) N ;
    - u_gate.u_icg ICGx3_ASAP7_75t_R + PLACED ( 25000 8000 ) N ;
    - ff_core SDFHx1_ASAP7_75t_L + PLACED ( 3000 3000 ) N ;
    - ff_gated SDFHx1_ASAP7_75t_L + PLACED ( 28000 10000 ) N ;
    - ff_cfg SDFHx1_ASAP7_75t_L + PLACED ( 18000 17000 ) N ;
    - u_reset_sync.first_stage DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 15000 ) N ;
    - u_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 2500 15500 ) N ;
    - u_nor NOR2x1_ASAP7_75t_L + PLACED ( 12000 6000 ) N ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 22000 4000 ) N ;
    - u_far INVx1_ASAP7_75t_L + PLACED ( 36000 16000 ) N ;
    - scan_en_port BUFx2_ASAP7_75t_L + PLACED ( 500 9000 ) N ;
    - scan_in0_buffer BUFx2_ASAP7_75t_L + PLACED ( 500 1000 ) N ;
    - scan_out0_buffer BUFx2_ASAP7_75t_L + PLACED ( 500 2000 ) N ;
    - u_regfile fakeregfile_128x64 + FIXED ( 41000 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 45000 39000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 39000 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 49000 39000 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - far_out + NET far_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0_core_clk Y ) ( u_cfg_clock.u_icg CLK ) ( u_gate.u_icg CLK ) ( ff_core CLK )
      ( u_reset_sync.first_stage CLK ) + USE CLOCK ;
    - cfg_gclk ( u_cfg_clock.u_icg GCLK ) ( ff_cfg CLK ) + USE CLOCK ;
    - gated_clk ( u_gate.u_icg GCLK ) ( ff_gated CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_en_port A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_port Y ) ( u_cfg_clock.u_icg SE ) ( u_gate.u_icg SE ) ( ff_core SE )
      ( ff_gated SE ) ( ff_cfg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in0_buffer A ) + USE SIGNAL ;
    - scan_in0_buffered ( scan_in0_buffer Y ) ( ff_core SI ) + USE SIGNAL ;
    - ff_core_q ( ff_core QN ) ( ff_gated SI ) ( u_and A ) + USE SIGNAL ;
    - ff_gated_q ( ff_gated QN ) ( ff_cfg SI ) ( u_nor B ) + USE SIGNAL ;
    - ff_cfg_q ( ff_cfg QN ) ( scan_out0_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out0_buffer Y ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_nor A ) ( u_and B ) + USE SIGNAL ;
    - n_nor ( u_nor Y ) ( ff_core D ) ( ff_gated D ) ( u_cfg_clock.u_icg ENA ) + USE SIGNAL ;
    - n_and ( u_and Y ) ( ff_cfg D ) ( u_gate.u_icg ENA ) ( u_far A ) + USE SIGNAL ;
    - far_out ( PIN far_out ) ( u_far Y ) + USE SIGNAL ;
    - tie_hi ( u_tiehi H ) ( u_reset_sync.first_stage D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_reset_sync.first_stage QN ) + USE SIGNAL ;
END NETS
END DESIGN
