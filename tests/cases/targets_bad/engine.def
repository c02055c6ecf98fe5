VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 504040 437150 ) ;
COMPONENTS 6 ;
    - u_pair_switch pair_switch + FIXED ( 450400 30032 ) N ;
    - u_slice_0 slice + FIXED ( 12000 212112 ) N ;
    - u_slice_1 slice + FIXED ( 231200 212112 ) N ;
    - u_slice_2 slice + FIXED ( 12000 10032 ) N ;
    - u_slice_3 slice + FIXED ( 231200 10032 ) FN ;
    - _301_ INVx1_ASAP7_75t_R + PLACED ( 100500 410000 ) N ;
END COMPONENTS
END DESIGN
