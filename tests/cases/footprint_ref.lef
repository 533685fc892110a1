# ============================================================================
# footprint_ref.lef   small block abstract, reference of the footprint check
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tieq
  FOREIGN tieq 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 4.32 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.588 0 9.612 0.084 ;
    END
  END adc_data[0]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.492 0 9.516 0.084 ;
    END
  END adc_data[1]
  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.684 0 9.708 0.084 ;
    END
  END adc_valid
  PIN eq_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.788 4.236 4.812 4.32 ;
    END
  END eq_data[0]
  PIN eq_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.884 4.236 4.908 4.32 ;
    END
  END eq_data[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.148 0.084 2.172 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.188 0.084 1.212 ;
    END
  END rst_n
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.076 1.668 20.16 1.692 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.7 0.531 4.3 3.789 ;
        RECT  13.1 0.531 14.7 3.789 ;
      LAYER M8 ;
        RECT  2.7 2.745 17.46 4.345 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.9 0.531 9.5 3.789 ;
        RECT  18.3 0.531 19.9 3.789 ;
      LAYER M8 ;
        RECT  2.7 0.145 17.46 1.745 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.16 4.32 ;
    LAYER M4 ;
     RECT  0.2 0.2 19.96 4.12 ;
    LAYER M5 ;
     RECT  0.2 0.2 19.96 4.12 ;
    LAYER M9 ;
     RECT  0 0 20.16 4.32 ;
  END
END tieq
END LIBRARY
