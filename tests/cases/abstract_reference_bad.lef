# Reference for tests/cases/abstract_bad.lef with its outline, one pin's shape and one pin changed
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO txg
  FOREIGN txg 0 0 ;
  CLASS BLOCK ;
  SIZE 3.2 BY 2 ;
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 1 0.06 1.024 ;
    END
  END apb_clk
  PIN db_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  2.916 1.048 3 1.072 ;
    END
  END db_valid
  PIN m_axi_arvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.5 1.916 1.518 2 ;
    END
  END m_axi_arvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0 1.5 2 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.2 0.2 2.8 1.8 ;
    LAYER M2 ;
      RECT 0.2 0.2 2.8 1.8 ;
    LAYER M3 ;
      RECT 0.2 0.2 2.8 1.8 ;
    LAYER M4 ;
      RECT 0.2 0.2 2.8 1.8 ;
    LAYER M5 ;
      RECT 0.2 0.2 2.8 1.8 ;
    LAYER M6 ;
      RECT 0.2 0.2 2.8 1.8 ;
    LAYER M7 ;
      RECT 0.064 0 0.16 2 ;
      RECT 0.56 0 0.64 2 ;
      RECT 1.024 0 1.12 2 ;
  END
END txg

END LIBRARY
