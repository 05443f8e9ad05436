VERSION 5.8 ;
MACRO checks_partition
  CLASS BLOCK ;
  SIZE 12.0 BY 8.0 ;
END checks_partition
END LIBRARY
