VERSION 5.8 ;
DESIGN slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10216 1296 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 200 BY 1 STEP 50 0 ;
COMPONENTS 3 ;
    - u_residual.u_macro fakeram_256x64 + FIXED ( 108 108 ) N ;
    - state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 108 ) N ;
    + PLACED ( 7000 108 ) N ;
END COMPONENTS
END DESIGN
