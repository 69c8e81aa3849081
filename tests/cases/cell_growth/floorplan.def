VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 6 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_R ;
    - _2_ TIELOx1_ASAP7_75t_R ;
    - _3_ BUFx2_ASAP7_75t_R ;
    - first_reg$_DFF_P_ SDFHx1_ASAP7_75t_R ;
    - second_reg$_DFF_P_ SDFHx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
