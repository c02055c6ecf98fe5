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
COMPONENTS 6 ;
    - u_residual.u_macro fakeram_256x64 + FIXED ( 108 108 ) N ;
    - state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 108 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 7000 108 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 7000 378 ) FS ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 7000 648 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 7000 918 ) FS ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5108 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -144 -500 ) ( 144 500 )
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5108 700 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3000 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;
    - ingress_valid + NET ingress_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - local_pair_valid + NET local_pair_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 5000 ) N ;
    - debug_probe + NET debug_probe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 29958 ) N ;
END PINS
END DESIGN
