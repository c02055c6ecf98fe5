VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair_switch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43470 392040 ) ;
COMPONENTS 6 ;
    - u_peer_fifo_0_0.u_regfile.u_macro fakeregfile_64x64 + FIXED ( 9375 357072 ) FN ;
    - credit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - _201_ INVx1_ASAP7_75t_R + PLACED ( 21000 1080 ) N ;
    - _202_ INVx1_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 23000 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 24000 1080 ) N ;
END COMPONENTS
END DESIGN
