VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - u_ram fakeram_256x64 + FIXED ( 10000 0 ) N ;
    - count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _0101_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - _0102_ INVx2_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - eco_gate_1 AND2x2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - floor_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L
      + PLACED ( 7560 1080 ) N ;
    - ECO_FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8640 1080 ) N ;
    - ECO_FILLER_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 8748 1080 ) N ;
END COMPONENTS
END DESIGN
