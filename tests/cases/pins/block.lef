VERSION 5.8 ;
MACRO rrb
  CLASS BLOCK ;
  SIZE 491.851 BY 126.203 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END clk
  PIN ing_meta_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.012 126.161 246.036 126.203 ;
    END
  END ing_meta_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  481.36 2.16 483.96 123.93 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 491.851 126.203 ;
  END
END rrb
END LIBRARY
