# A slice of five inverters, three of them SLVT, so the Vt mix is over the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - fast0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - fast2 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - slow0 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - slow1 INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 5400 120 ) N ;
    - cli_in_valid[0] + NET cli_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 1215 ) N ;
    - cli_out_valid[0] + NET cli_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 10680 1215 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ;
    - cli_in_valid[0] ( PIN cli_in_valid[0] ) ( fast0 A ) ;
    - n0 ( fast0 Y ) ( fast1 A ) ;
    - n1 ( fast1 Y ) ( fast2 A ) ;
    - n2 ( fast2 Y ) ( slow0 A ) ;
    - n3 ( slow0 Y ) ( slow1 A ) ;
    - cli_out_valid[0] ( PIN cli_out_valid[0] ) ( slow1 Y ) ;
END NETS
END DESIGN
