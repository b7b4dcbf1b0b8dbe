VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_gds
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
  OBS
    LAYER M1 ;
      RECT 0 0 4.32 2.16 ;
    LAYER M2 ;
      RECT 0 0 4.32 2.16 ;
    LAYER M3 ;
      RECT 0 0 4.32 2.16 ;
    LAYER M4 ;
      RECT 0 0 4.32 2.16 ;
  END
END views_gds

END LIBRARY
