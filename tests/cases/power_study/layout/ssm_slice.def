VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssm_slice ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 13 ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + PLACED ( 864 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - clkbuf_1_0__f_clk BUFx2_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - u_ingress.u_input_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - u_ingress.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_ingress.word\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5184 1080 ) N ;
    - u_engine.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6048 1080 ) N ;
    - u_engine.limit\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6912 1080 ) N ;
    - _100_ INVx2_ASAP7_75t_L + PLACED ( 7776 1080 ) N ;
    - rebuffer3 INVx3_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - _101_ BUFx2_ASAP7_75t_L + PLACED ( 9504 1080 ) N ;
    - _102_ TIELOx1_ASAP7_75t_L + PLACED ( 10368 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -48 0 ) ( 48 96 )
        + PLACED ( 0 20000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 0 ) ( 48 96 )
        + PLACED ( 0 20000 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 0 ) ( 48 96 )
        + PLACED ( 0 20000 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) ( u_ingress.u_input_gate.u_cell CLK ) + USE SIGNAL ;
    - clknet_1_0__leaf_clk ( clkbuf_1_0__f_clk Y ) ( u_engine.count\[0\]$_DFF_P_ CLK ) ( u_engine.limit\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - gclk ( u_ingress.u_input_gate.u_cell GCLK ) ( u_ingress.word\[0\]$_DFF_P_ CLK ) ( u_ingress.word\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( _100_ A ) + USE SIGNAL ;
    - _000_ ( _100_ Y ) ( u_ingress.word\[0\]$_DFF_P_ D ) ( u_ingress.u_input_gate.u_cell ENA ) + USE SIGNAL ;
    - _001_ ( u_ingress.word\[0\]$_DFF_P_ QN ) ( rebuffer3 A ) ( u_ingress.word\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - net3 ( rebuffer3 Y ) ( u_engine.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _002_ ( u_ingress.word\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _003_ ( u_engine.count\[0\]$_DFF_P_ QN ) ( _101_ A ) + USE SIGNAL ;
    - q_out ( _101_ Y ) ( PIN q_out ) + USE SIGNAL ;
    - _004_ ( u_engine.limit\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _005_ ( _102_ L ) ( u_ingress.word\[0\]$_DFF_P_ SE ) ( u_ingress.word\[0\]$_DFF_P_ SI ) ( u_ingress.word\[1\]$_DFF_P_ SE ) ( u_ingress.word\[1\]$_DFF_P_ SI ) ( u_engine.count\[0\]$_DFF_P_ SE ) ( u_engine.count\[0\]$_DFF_P_ SI ) ( u_engine.limit\[0\]$_DFF_P_ SE ) ( u_engine.limit\[0\]$_DFF_P_ SI ) ( u_engine.limit\[0\]$_DFF_P_ D ) ( u_ingress.u_input_gate.u_cell SE ) + USE SIGNAL ;
END NETS
END DESIGN
