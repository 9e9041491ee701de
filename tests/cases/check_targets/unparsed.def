# A component line without its master
VERSION 5.8 ;
DESIGN bpr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    u_decision + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
