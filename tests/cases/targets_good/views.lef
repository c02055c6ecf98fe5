VERSION 5.8 ;
MACRO pair_switch
  CLASS BLOCK ;
  SIZE 43.47 BY 392.04 ;
END pair_switch
MACRO slice
  CLASS BLOCK ;
  SIZE 205.2 BY 190.08 ;
END slice
END LIBRARY
