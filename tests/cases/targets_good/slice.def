VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 200 BY 1 STEP 50 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 200 BY 1 STEP 50 0 ;
ROW ROW_2 asap7sc7p5t 108 648 N DO 200 BY 1 STEP 50 0 ;
ROW ROW_3 asap7sc7p5t 108 918 FS DO 200 BY 1 STEP 50 0 ;
COMPONENTS 18 ;
    - u_residual.u_macro fakeram_256x64 + FIXED ( 108 108 ) N ;
    - state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 108 ) N ;
    - state_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 378 ) FS ;
    - state_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 648 ) N ;
    - state_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 918 ) FS ;
    - hold1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 7000 108 ) N ;
    - clkbuf_0 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7000 378 ) FS ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 7000 648 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 7000 918 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9800 108 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8000 108 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8000 378 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8000 648 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8000 918 ) FS ;
    - FILLER_4 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8500 108 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 8500 378 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 9000 648 ) N ;
    - DECAP_1 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 9000 918 ) FS ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + LAYER M6 ( -5000 -540 ) ( 5000 -252 )
        + FIXED ( 5108 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5108 700 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 15000 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;
    - ingress_valid + NET ingress_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 29958 ) N ;
    - local_pair_valid + NET local_pair_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 25000 ) N ;
END PINS
END DESIGN
