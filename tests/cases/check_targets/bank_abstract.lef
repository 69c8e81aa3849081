VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO llc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 115.000 BY 175.000 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 1.908 174.600 1.932 175.000 ;
    END
  END core_clk
  OBS
    LAYER M1 ;
      RECT 0 0 115.000 175.000 ;
  END
END llc_bank

END LIBRARY
