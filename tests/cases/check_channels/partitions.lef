# Outlines of the two partitions for the channel check, at the planned 77 um height
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bpr_lease
  CLASS BLOCK ;
  SIZE 106.0 BY 77.0 ;
END bpr_lease

MACRO bpr_slice
  CLASS BLOCK ;
  SIZE 90.0 BY 77.0 ;
END bpr_slice

END LIBRARY
