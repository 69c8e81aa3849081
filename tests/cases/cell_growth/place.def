VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 7 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - _2_ TIELOx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - first_reg$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5940 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 1080 ) N ;
    - second_reg$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS
NETS 5 ;
    - d ( PIN d ) ( first_reg$_DFF_P_ D ) + USE SIGNAL ;
    - n1 ( first_reg$_DFF_P_ QN ) ( _1_ A ) ( second_reg$_DFF_P_ SI ) + USE SIGNAL ;
    - n2 ( _1_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - n3 ( rebuffer1 Y ) ( hold3 A ) + USE SIGNAL ;
    - n4 ( hold3 Y ) ( second_reg$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
