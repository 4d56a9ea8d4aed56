VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 90 0 90.1 0.5 ;
    END
  END data
  OBS
    LAYER M1 ;
      RECT 0 0 80 50 ;
      RECT 80 20 100 50 ;
    LAYER M2 ;
      RECT 0 0 80 50 ;
      RECT 80 20 100 48 ;
  END
END case_top

END LIBRARY
