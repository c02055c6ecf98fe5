VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair_switch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_peer_fifo_0_0.u_regfile.u_macro fakeregfile_64x64 + FIXED ( 5000 5000 ) N ;
    - u_peer_fifo_1_0.u_regfile.u_macro fakeregfile_64x64 + FIXED ( 30000 5000 ) E ;
    - chain_a SDFHx1_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - chain_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - stray SDFHx1_ASAP7_75t_L + PLACED ( 5500 6000 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 0 ) N ;
    - peer0_valid + NET peer0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 40000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( chain_a CLK ) ( stray CLK ) ;
    - hclk ( PIN hclk ) ( clock_buffer A ) ;
    - hclk_tree ( clock_buffer Y ) ( chain_b CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) ;
    - chain_a_q ( chain_a QN ) ( chain_b SI ) ;
    - scan_out[0] ( chain_b QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
END NETS
END DESIGN
