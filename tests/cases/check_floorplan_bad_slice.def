VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 123120 123120 ) ;
ROW ROW_0 asap7sc7p5t 864 810 FS DO 2248 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 864 122040 N DO 2248 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - bank0 fakeram_256x64 + FIXED ( 892 80304 ) FS ;
    - bank1 fakeram_256x64 + FIXED ( 24416 80304 ) N ;
    - bank2 fakeram_256x64 + FIXED ( 42216 80304 ) FN ;
    - bank3 fakeram_256x64 + FIXED ( 65740 80304 ) N ;
    - state fakeregfile_128x64 + FIXED ( 83540 88704 ) FN ;
    - calendar0 fakeram7_256x32 + FIXED ( 98704 80304 ) FN ;
    - calendar1 fakeram7_256x32 + FIXED ( 113868 60000 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 40000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 21000 40000 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 22000 40000 ) N ;
    - plain0 DFFHQNx1_ASAP7_75t_L + PLACED ( 23000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 30000 120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 58000 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 20500 123000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 21700 123000 ) N ;
    - cli_in_valid[0] + NET cli_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 123000 1092 ) N ;
    - cli_out_valid[0] + NET cli_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 123000 1236 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( plain0 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - chain0 ( flop0 QN ) ( flop1 SI ) ( flop2 SI ) ;
    - chain1 ( flop1 QN ) ( PIN scan_out[0] ) ;
    - cli_in_valid[0] ( PIN cli_in_valid[0] ) ( plain0 D ) ;
    - cli_out_valid[0] ( PIN cli_out_valid[0] ) ( plain0 QN )
      + ROUTED M7 ( 23100 40100 ) ( 123000 * ) ;
END NETS
END DESIGN
