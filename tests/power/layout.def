VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 2 ;
    - via5_6_8000_2000_1_9_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 430 420  + ROWCOL 1 9  ;
    - via6_7_8000_4000_2_4_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 610 500 500 570  + ROWCOL 2 4  ;
END VIAS
COMPONENTS 2 ;
    - u_block tiny_block + FIXED ( 140000 30000 ) FS ;
    - u_cell tiny_cell + PLACED ( 120000 20000 ) FS ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -4000 -4590 ) ( 4000 4590 )
        + FIXED ( 100000 95410 ) N
      + PORT
        + LAYER TopMetal2 ( -4000 -4590 ) ( 4000 4590 )
        + FIXED ( 100000 4590 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD! ) + USE POWER
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 100000 90820 ) ( 100000 100000 )
      NEW TopMetal2 4000 + SHAPE RING ( 10000 80000 ) ( 190000 80000 )
      NEW TopMetal2 8000 + SHAPE STRIPE ( 100000 0 ) ( 100000 9180 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 100000 0 ) ( 100000 100000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 95410 ) via6_7_8000_4000_2_4_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 4590 ) via6_7_8000_4000_2_4_1960_1960
      NEW TopMetal1 0 + SHAPE RING ( 100000 80000 ) via6_7_8000_4000_2_4_1960_1960
      NEW Metal5 2000 + SHAPE STRIPE ( 10000 40000 ) ( 190000 40000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 40000 ) via5_6_8000_2000_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 20000 20000 ) ( 180000 20000 ) ;
END SPECIALNETS
END DESIGN
