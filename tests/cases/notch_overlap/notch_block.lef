VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO notch_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN notch_block 0 0 ;
  SIZE 20 BY 20 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.7 4.0 12.0 4.024 ;
    END
  END data_in
  OBS
    LAYER M1 ;
      RECT 0 8.0 20.0 20.0 ;
      RECT 0 0 12.0 8.0 ;
    LAYER M4 ;
      RECT 0 8.0 20.0 20.0 ;
      RECT 0 0 11.7 8.0 ;
  END
END notch_block

END LIBRARY
