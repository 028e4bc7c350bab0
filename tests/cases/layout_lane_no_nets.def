# small lane partition whose NETS section is missing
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
END DESIGN
