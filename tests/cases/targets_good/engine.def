VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500040 417150 ) ;
COMPONENTS 10 ;
    - u_pair_switch pair_switch + FIXED ( 446400 10032 ) N ;
    - u_slice_0 slice + FIXED ( 12000 212112 ) N ;
    - u_slice_1 slice + FIXED ( 229200 212112 ) N ;
    - u_slice_2 slice + FIXED ( 12000 10032 ) N ;
    - u_slice_3 slice + FIXED ( 229200 10032 ) N ;
    - u_host_port.valid_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100000 410000 ) N ;
    - _301_ INVx1_ASAP7_75t_R + PLACED ( 100500 410000 ) N ;
    - _302_ INVx1_ASAP7_75t_R + PLACED ( 101000 410000 ) N ;
    - _303_ INVx1_ASAP7_75t_SL + PLACED ( 101500 410000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - host_valid + NET host_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 417108 ) N ;
    - peer0_valid + NET peer0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 499998 300000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - ahb_hready + NET ahb_hready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 250000 42 ) N ;
END PINS
END DESIGN
