VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 9000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - u_ram fakeram_32x46 + FIXED ( 6000 3000 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 1080 ) N ;
    - clkbuf_leaf_0_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1620 1080 ) N ;
    - clkbuf_leaf_1_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - state_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - state_q\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - state_q\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - state_q\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - state_q\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - state_q\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
    - _100_ AO21x1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - _101_ AO21x1_ASAP7_75t_R + PLACED ( 1404 1620 ) N ;
    - _102_ AO21x1_ASAP7_75t_R + PLACED ( 1728 1620 ) N ;
    - _103_ AO21x1_ASAP7_75t_R + PLACED ( 2052 1620 ) N ;
    - _104_ AO21x1_ASAP7_75t_R + PLACED ( 2376 1620 ) N ;
    - _105_ AO21x1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - _106_ AO21x1_ASAP7_75t_R + PLACED ( 3024 1620 ) N ;
    - _107_ AO21x1_ASAP7_75t_R + PLACED ( 3348 1620 ) N ;
    - _108_ AO21x1_ASAP7_75t_R + PLACED ( 3672 1620 ) N ;
    - _109_ AO21x1_ASAP7_75t_R + PLACED ( 3996 1620 ) N ;
    - _110_ AO21x1_ASAP7_75t_R + PLACED 4320 1620 N ;
    - _111_ AO21x1_ASAP7_75t_R + PLACED ( 4644 1620 ) N ;
    - _112_ AO21x1_ASAP7_75t_R + PLACED ( 4968 1620 ) N ;
    - _113_ AO21x1_ASAP7_75t_R + PLACED ( 5292 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1890 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1890 ) FS ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1890 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 0 4000 ) N ;
    - state_out + NET state_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 12000 4000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 10800 1080 )
      NEW M6 288 + SHAPE STRIPE ( 3000 1000 ) ( 3000 8000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 10800 1350 )
      NEW M6 288 + SHAPE STRIPE ( 4000 1000 ) ( 4000 8000 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M4 ( 0 4000 ) ( 1200 * ) ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_leaf_0_core_clk A ) ( clkbuf_leaf_1_core_clk A ) + USE CLOCK
      + ROUTED M4 ( 1200 1100 ) ( 2200 * ) ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( state_q\[0\] CLK ) ( state_q\[1\] CLK ) ( state_q\[2\] CLK ) ( state_q\[3\] CLK ) + USE CLOCK
      + ROUTED M4 ( 1700 1400 ) ( 3300 * ) ;
    - clknet_leaf_1_core_clk ( clkbuf_leaf_1_core_clk Y ) ( state_q\[4\] CLK ) ( state_q\[5\] CLK ) ( state_q\[6\] CLK ) ( state_q\[7\] CLK ) ( u_ram clk ) + USE CLOCK
      + ROUTED M4 ( 2200 1400 ) ( 6000 * ) ;
    - state_out ( PIN state_out ) ( state_q\[7\] QN ) + USE SIGNAL
      + ROUTED M4 ( 4900 1400 ) ( 12000 * ) ;
END NETS
END DESIGN
