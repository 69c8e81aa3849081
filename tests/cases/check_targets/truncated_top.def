VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ordesa_llc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 183114 0 ) ( 183114 261090 ) ( 367200 261090 ) ( 367200 522180 ) ( 0 522180 ) ;
ROW ROW_0 asap7sc7p5t 1080 480060 N DO 6000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 300030 N DO 6000 BY 1 STEP 54 0 ;
