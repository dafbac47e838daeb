VERSION 5.8 ;
MACRO sge_tile
  CLASS BLOCK ;
  SIZE 117.504 BY 141.48 ;
END sge_tile
MACRO sge_merge
  CLASS BLOCK ;
  SIZE 70.848 BY 57.24 ;
END sge_merge
END LIBRARY
