# small lane partition, routed, with a signal wire on M7 above the M6 limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txrs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 13000 6000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 192 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 5130 1080 ) N ;
    - f4 SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - buf0 BUFx2_ASAP7_75t_L + PLACED ( 7830 1080 ) N ;
END COMPONENTS
PINS 10 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2000 5904 ) N ;
    - scan_out[0] + NET c0_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 4000 5904 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6000 5904 ) N ;
    - scan_out[1] + NET c1_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 8000 5904 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10000 5904 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 11000 5904 ) N ;
    - dac_data[0] + NET c0_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3000 96 ) N ;
    - dac_data[1] + NET c0_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5000 96 ) N ;
    - clk_lane + NET clk_lane + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6500 96 ) N ;
    - dac_data[2] + NET c1_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 9000 96 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 11340 1080 ) ;
END SPECIALNETS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - c0_1 ( f0 QN ) ( f1 SI ) ( PIN dac_data[0] ) + USE SIGNAL ;
    - c0_2 ( f1 QN ) ( f2 SI ) ( PIN dac_data[1] ) + USE SIGNAL ;
    - c0_3 ( f2 QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M4 ( 3000 1215 ) ( 4000 * ) VIA45 ( * 5904 )
      NEW M7 ( 4000 3000 ) ( * 5000 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f3 SI ) + USE SIGNAL ;
    - c1_1 ( f3 QN ) ( f4 SI ) ( PIN dac_data[2] ) + USE SIGNAL ;
    - c1_2 ( f4 QN ) ( buf0 A ) + USE SIGNAL ;
    - c1_3 ( buf0 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) + USE SIGNAL ;
    - clk_lane ( PIN clk_lane ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) + USE CLOCK ;
    - rd_data[0] ( PIN rd_data[0] ) ( f0 D ) ( f1 D ) ( f2 D ) ( f3 D ) ( f4 D ) + USE SIGNAL ;
END NETS
END DESIGN
