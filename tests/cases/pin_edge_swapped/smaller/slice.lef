VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ssm_slice_s64
  FOREIGN ssm_slice_s64 0 0 ;
  CLASS BLOCK ;
  SIZE 15.12 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.548 0 7.572 0.084 ;
    END
  END clk
  PIN cli_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.2 0.24 1.224 ;
    END
  END cli_in_data[0]
  PIN cli_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.296 0.24 1.32 ;
    END
  END cli_in_data[1]
  PIN cli_in_ready[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.392 0.24 1.416 ;
    END
  END cli_in_ready[0]
  PIN cli_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.88 1.2 15.12 1.224 ;
    END
  END cli_out_data[0]
  PIN cli_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.88 1.296 15.12 1.32 ;
    END
  END cli_out_data[1]
  PIN cli_out_ready[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.88 1.392 15.12 1.416 ;
    END
  END cli_out_ready[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.768 8.556 3.792 8.64 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.864 5.796 14.256 6.084 ;
    END
  END VDD
END ssm_slice_s64

END LIBRARY
