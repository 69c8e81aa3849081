VERSION 5.8 ;
DESIGN ordesa_llc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 381186 527850 ) ;
COMPONENTS 1 ;
    - u_bank3 llc_bank + FIXED ( 1104 100980 ) N ;
END COMPONENTS
END DESIGN
