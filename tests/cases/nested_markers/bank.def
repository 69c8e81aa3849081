VERSION 5.8 ;
DESIGN llc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 119664 177930 ) ;
COMPONENTS 2 ;
    - g_tag\[3\].u_tag.u_macro fakeram_32x46 + FIXED ( 58752 141456 ) FN ;
    - u_decode_cell INVx1_ASAP7_75t_R + PLACED ( 70000 141456 ) N ;
END COMPONENTS
END DESIGN
