VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 2700000 ) ;
COMPONENTS 5 ;
    - u_lane0 rdc_lane + FIXED ( 150000 1900000 ) N ;
    - u_lane1 rdc_lane + FIXED ( 150000 1280000 ) N ;
    - u_lane2 rdc_lane + FIXED ( 150000 640000 ) FS ;
    - u_lane3 rdc_lane + FIXED ( 160000 20000 ) N ;
    - u_channel_cell sg13g2_buf_1 + PLACED ( 500160 1884960 ) N ;
END COMPONENTS
END DESIGN
