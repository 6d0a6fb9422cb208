# A trunk whose only fault is a taper piece far from any pin that sticks out of its wide wire; a second taper
# piece lies wholly inside the wide wire's end and is not a fault.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_taper_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
NONDEFAULTRULES 1 ;
    - grade_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - root sg13g2_buf_8 + PLACED ( 10080 18900 ) N ;
    - leafa sg13g2_buf_2 + PLACED ( 60000 30240 ) N ;
    - leafb sg13g2_buf_2 + PLACED ( 60000 7560 ) N ;
    - flopa sg13g2_dfrbpq_1 + PLACED ( 70000 30240 ) N ;
    - flopb sg13g2_dfrbpq_1 + PLACED ( 70000 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 20160 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE grade_trunk
      + ROUTED Metal3 TAPER ( 360 20160 ) ( 840 * ) ( * 20580 ) Via3_XY
      NEW Metal4 ( 840 20580 ) Via4_YX
      NEW Metal5 ( 840 20580 ) ( 11040 * )
      NEW Metal4 ( 11040 20580 ) Via4_YX
      NEW Metal3 ( 11040 20580 ) Via3_XY
      NEW Metal2 ( 11040 20580 ) Via2_YX
      NEW Metal1 ( 11040 20580 ) Via1_XY ;
    - n0 ( root X ) ( leafa A ) ( leafb A ) + USE CLOCK + NONDEFAULTRULE grade_trunk
      + ROUTED Metal1 ( 15600 20580 ) Via1_XY
      NEW Metal2 ( 15600 20580 ) Via2_YX
      NEW Metal3 ( 15600 20580 ) Via3_XY
      NEW Metal4 ( 15600 20580 ) Via4_YX
      NEW Metal5 ( 15600 20580 ) ( 40000 * )
      NEW Metal5 TAPER ( 39950 20580 ) ( 40000 * )
      NEW Metal5 TAPER ( 28000 20580 ) ( * 24000 )
      NEW Metal4 ( 40000 20580 ) Via4_YX
      NEW Metal4 ( 40000 9240 ) ( * 31920 )
      NEW Metal4 ( 40000 31920 ) Via4_YX
      NEW Metal5 ( 40000 31920 ) ( 61920 * )
      NEW Metal4 ( 61920 31920 ) Via4_YX
      NEW Metal3 ( 61920 31920 ) Via3_XY
      NEW Metal2 ( 61920 31920 ) Via2_YX
      NEW Metal1 ( 61920 31920 ) Via1_XY
      NEW Metal4 ( 40000 9240 ) Via4_YX
      NEW Metal5 ( 40000 9240 ) ( 61920 * )
      NEW Metal4 ( 61920 9240 ) Via4_YX
      NEW Metal3 ( 61920 9240 ) Via3_XY
      NEW Metal2 ( 61920 9240 ) Via2_YX
      NEW Metal1 ( 61920 9240 ) Via1_XY ;
    - n1 ( leafa X ) ( flopa CLK ) + USE CLOCK ;
END NETS
END DESIGN
