VERSION 5.8 ;
MACRO zrtr_router
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 40 ;
END zrtr_router
END LIBRARY
