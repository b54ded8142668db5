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

MACRO tiny_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.4 BY 3.78 ;
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 2.4 4 ;
        RECT 1 2.235 1.26 4 ;
    END
  END VDD!
END tiny_cell

END LIBRARY
