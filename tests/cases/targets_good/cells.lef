VERSION 5.8 ;
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
END FILLER_ASAP7_75t_SL
MACRO DECAPx1_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 0.324 BY 0.27 ;
END DECAPx1_ASAP7_75t_SL
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_SL
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_SL
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.242 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 5.0 BY 1.08 ;
END fakeram_256x64
END LIBRARY
