VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vpi_top
  FOREIGN vpi_top 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
  PIN axi_wvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 0 5.024 0.084 ;
    END
  END axi_wvalid
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5 0.084 5.024 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6 0.084 6.024 ;
    END
  END clk_reg
  PIN fabric_in0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20 19.916 20.024 20 ;
    END
  END fabric_in0_data[0]
  PIN fabric_in0_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21 19.916 21.024 20 ;
    END
  END fabric_in0_data[1]
  PIN fabric_in4_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 30 10 30.024 ;
    END
  END fabric_in4_ready
  PIN fabric_out0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22 19.916 22.024 20 ;
    END
  END fabric_out0_valid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7 0.084 7.024 ;
    END
  END reg_ack
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 2 40 3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  0 4 40 5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 20 ;
     RECT  0 20 10 40 ;
    LAYER OVERLAP ;
     POLYGON  0 0 0 40 10 40 10 20 40 20 40 0 ;
  END
END vpi_top
END LIBRARY
