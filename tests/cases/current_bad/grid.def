VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 40000 10000 )
      NEW Metal2 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
