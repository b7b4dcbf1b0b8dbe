VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.524 0.084 1.548 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.236 1.524 4.32 1.548 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0.5 4.32 0.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 1.0 4.32 1.1 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 4.32 2.16 ;
  END
END views_block

END LIBRARY
