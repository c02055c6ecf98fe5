VERSION 5.8 ;
MACRO cell_a
  CLASS BLOCK ;
  SIZE 1 BY 1 ;
END cell_a
END LIBRARY
