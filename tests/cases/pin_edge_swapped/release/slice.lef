VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ssm_slice
  FOREIGN ssm_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.068 0 10.092 0.084 ;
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
        RECT 0 1.344 0.24 1.368 ;
    END
  END cli_in_data[1]
  PIN cli_in_ready[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.488 0.24 1.512 ;
    END
  END cli_in_ready[0]
  PIN cli_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.92 1.2 20.16 1.224 ;
    END
  END cli_out_data[0]
  PIN cli_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.92 1.344 20.16 1.368 ;
    END
  END cli_out_data[1]
  PIN cli_out_ready[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.92 1.488 20.16 1.512 ;
    END
  END cli_out_ready[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.028 10.716 5.052 10.8 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.864 7.956 19.296 8.244 ;
    END
  END VDD
END ssm_slice

END LIBRARY
