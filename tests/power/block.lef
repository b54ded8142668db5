VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 2 0 4.81 10 ;
    END
  END VDD!
  OBS
    LAYER Metal1 ;
      RECT 0 0 20 10 ;
  END
END tiny_block

END LIBRARY
