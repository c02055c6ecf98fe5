VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - u_ram fakeram_256x64 + FIXED ( 10000 0 ) N ;
    - count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _0101_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
