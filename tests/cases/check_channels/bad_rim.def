# The die is 93 um tall, so the north rim over every partition is 11 um, over the 10 um limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540000 93000 ) ;
COMPONENTS 5 ;
    - u_lease bpr_lease + FIXED ( 30000 5000 ) N ;
    - u_slice0 bpr_slice + FIXED ( 144000 5000 ) N ;
    - u_slice1 bpr_slice + FIXED ( 242000 5000 ) N ;
    - u_slice2 bpr_slice + FIXED ( 340000 5000 ) N ;
    - u_slice3 bpr_slice + FIXED ( 438000 5000 ) N ;
END COMPONENTS
END DESIGN
