# ==============================================================================
# views_bad.lef
# Abstract of views_bad.def without opd_valid
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nsu
  FOREIGN nsu 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.996 0 10.02 0.084 ;
    END
  END clk
  PIN res_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.992 0.084 5.016 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 9.2 1 10.8 9 ;
    END
  END VDD
END nsu

END LIBRARY
