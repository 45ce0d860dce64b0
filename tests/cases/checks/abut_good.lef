# ==========================================================================
# abut_good.lef   Block abstract whose edges match
# ==========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO abut_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120.00 BY 80.00 ;
  PIN cell_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 30.000 0.400 30.280 ;
    END
  END cell_in_valid
  PIN cell_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.600 30.000 120.000 30.280 ;
    END
  END cell_out_valid
  PIN cell_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 32.000 0.400 32.280 ;
    END
  END cell_in_data[0]
  PIN cell_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.600 32.000 120.000 32.280 ;
    END
  END cell_out_data[0]
  PIN cell_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 34.000 0.400 34.280 ;
    END
  END cell_in_data[1]
  PIN cell_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.600 34.000 120.000 34.280 ;
    END
  END cell_out_data[1]
  PIN res_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 36.000 0.400 36.280 ;
    END
  END res_in_data[0]
  PIN res_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.600 36.000 120.000 36.280 ;
    END
  END res_out_data[0]
  PIN credit_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 38.000 0.400 38.280 ;
    END
  END credit_out[0]
  PIN credit_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.600 38.000 120.000 38.280 ;
    END
  END credit_in[0]
  PIN credit_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 40.000 0.400 40.280 ;
    END
  END credit_out[1]
  PIN credit_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.600 40.000 120.000 40.280 ;
    END
  END credit_in[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 60.000 79.600 60.280 80.000 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 10.000 0.000 13.000 80.000 ;
    END
  END VDD
END abut_block

END LIBRARY
