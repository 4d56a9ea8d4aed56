# A 64-service slice whose second bank hangs 4.8 um below its column and whose
# second calendar is turned MY, so its pins face the core edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssm_slice_s64 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98928 98820 ) ;
ROW ROW_0 asap7sc7p5t 864 810 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 864 97740 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - bank0 fakeram7_128x64 + FIXED ( 10268 76368 ) N ;
    - bank1 fakeram7_128x64 + FIXED ( 10268 50000 ) N ;
    - bank2 fakeram7_128x64 + FIXED ( 36384 76368 ) N ;
    - bank3 fakeram7_128x64 + FIXED ( 36384 53664 ) N ;
    - state fakeregfile_64x64 + FIXED ( 62500 69984 ) N ;
    - calendar0 fakeram7_256x32 + FIXED ( 71940 55968 ) FN ;
    - calendar1 fakeram7_256x32 + FIXED ( 89696 55968 ) FN ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 21000 20000 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 22000 20000 ) N ;
    - flop3 SDFHx1_ASAP7_75t_L + PLACED ( 23000 20000 ) N ;
END COMPONENTS
PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 49476 120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 48000 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 8000 98700 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 9200 98700 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 34000 98700 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 35200 98700 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 60000 98700 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 61200 98700 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 87000 98700 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 88200 98700 ) N ;
    - cli_in_valid[0] + NET cli_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 1092 ) N ;
    - cli_out_valid[0] + NET cli_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 98808 1092 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - scan_out[0] ( flop0 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) ;
    - scan_out[1] ( flop1 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) ;
    - scan_out[2] ( flop2 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop3 SI ) ;
    - scan_out[3] ( flop3 QN ) ( PIN scan_out[3] ) ;
    - cli_in_valid[0] ( PIN cli_in_valid[0] ) ;
END NETS
END DESIGN
