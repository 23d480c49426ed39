VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lundy_pll
  CLASS BLOCK ;
  FOREIGN lundy_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.032 BY 40.014 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.016 39.630 2.040 40.014 ;
    END
  END ref_clk
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.416 39.630 4.440 40.014 ;
    END
  END reset
  PIN div_ref[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.816 39.630 6.840 40.014 ;
    END
  END div_ref[0]
  PIN div_ref[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.216 39.630 9.240 40.014 ;
    END
  END div_ref[1]
  PIN div_ref[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.616 39.630 11.640 40.014 ;
    END
  END div_ref[2]
  PIN div_fb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.016 39.630 14.040 40.014 ;
    END
  END div_fb[0]
  PIN div_fb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.416 39.630 16.440 40.014 ;
    END
  END div_fb[1]
  PIN div_fb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.816 39.630 18.840 40.014 ;
    END
  END div_fb[2]
  PIN div_fb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.216 39.630 21.240 40.014 ;
    END
  END div_fb[3]
  PIN div_fb[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.616 39.630 23.640 40.014 ;
    END
  END div_fb[4]
  PIN div_fb[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.016 39.630 26.040 40.014 ;
    END
  END div_fb[5]
  PIN div_fb[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.416 39.630 28.440 40.014 ;
    END
  END div_fb[6]
  PIN div_fb[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.816 39.630 30.840 40.014 ;
    END
  END div_fb[7]
  PIN div_fb[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.216 39.630 33.240 40.014 ;
    END
  END div_fb[8]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 35.616 39.630 35.640 40.014 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 38.016 39.630 38.040 40.014 ;
    END
  END clk_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.400 10.000 39.632 11.600 ;
        RECT 0.400 28.000 39.632 29.600 ;
    END
  END VDD
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.400 16.000 39.632 17.600 ;
        RECT 0.400 34.000 39.632 35.600 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.400 4.000 39.632 5.600 ;
        RECT 0.400 22.000 39.632 23.600 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.032 40.014 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.032 40.014 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.032 40.014 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.032 40.014 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.032 39.582 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.032 40.014 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.032 39.582 ;
      RECT 0.000 39.582 1.944 40.014 ;
      RECT 2.112 39.582 4.344 40.014 ;
      RECT 4.512 39.582 6.744 40.014 ;
      RECT 6.912 39.582 9.144 40.014 ;
      RECT 9.312 39.582 11.544 40.014 ;
      RECT 11.712 39.582 13.944 40.014 ;
      RECT 14.112 39.582 16.344 40.014 ;
      RECT 16.512 39.582 18.744 40.014 ;
      RECT 18.912 39.582 21.144 40.014 ;
      RECT 21.312 39.582 23.544 40.014 ;
      RECT 23.712 39.582 25.944 40.014 ;
      RECT 26.112 39.582 28.344 40.014 ;
      RECT 28.512 39.582 30.744 40.014 ;
      RECT 30.912 39.582 33.144 40.014 ;
      RECT 33.312 39.582 35.544 40.014 ;
      RECT 35.712 39.582 37.944 40.014 ;
      RECT 38.112 39.582 40.032 40.014 ;
  END
END lundy_pll

END LIBRARY
