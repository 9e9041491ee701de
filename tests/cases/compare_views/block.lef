VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_block
  CLASS BLOCK ;
  SIZE 10.8 BY 8.1 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.16 0 2.184 0.084 ;
    END
  END req_valid
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.716 4.032 10.8 4.056 ;
    END
  END rsp_valid
  OBS
    LAYER M4 ;
     RECT  0 0 10.8 8.1 ;
  END
END case_block
END LIBRARY
