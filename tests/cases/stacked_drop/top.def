VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
END UNITS
COMPONENTS 1 ;
    - u_part case_part + FIXED ( 15000 15000 ) N ;
END COMPONENTS
END DESIGN
