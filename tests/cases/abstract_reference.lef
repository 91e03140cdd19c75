VERSION 5.8 ;
MACRO block
  FOREIGN block 0 0 ;
  SIZE 10.0 BY 50.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.0 0.084 25.024 ;
    END
  END clk
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0 49.916 4.024 50.0 ;
    END
  END in_a
  PIN out_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0 0 4.024 0.084 ;
    END
  END out_a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.0 1.0 2.544 49.0 ;
        RECT  7.0 1.0 7.544 49.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  3.0 1.0 3.544 49.0 ;
    END
  END VSS
END block
END LIBRARY
