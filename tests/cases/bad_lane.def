VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
ROW ROW_0 CoreSite 4320 131040 N DO 1160 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4320 340200 FS DO 1160 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_sram_north RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 560160 477540 ) N ;
    - u_sram_south RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 560160 7560 ) N ;
    - u_intruder sg13g2_inv_1 + PLACED ( 545280 131040 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 100320 340200 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 300000 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 999640 300000 ) N ;
    - xtn_dec_in[0] + NET xtn_dec_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 400080 599640 ) N ;
    - xts_dec_out[0] + NET xts_dec_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 410160 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100080 599640 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
