VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ordesa_llc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 183114 0 ) ( 183114 261090 ) ( 367200 261090 ) ( 367200 522180 ) ( 0 522180 ) ;
ROW ROW_0 asap7sc7p5t 1080 480060 N DO 6000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 300030 N DO 6000 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_bank0 llc_bank + FIXED ( 1104 286200 ) N ;
    - u_bank1 llc_bank + FIXED ( 136100 286200 ) N ;
    - u_bank2 llc_bank + FIXED ( 251136 286200 ) FN ;
    - u_bank3 llc_bank + FIXED ( 1104 101250 ) N ;
    - gen_port_0.u_queue.u_macro fakeregfile_64x64 + FIXED ( 18630 488976 ) N ;
    - gen_port_1.u_queue.u_macro fakeregfile_64x64 + FIXED ( 64260 488976 ) N ;
    - gen_port_2.u_queue.u_macro fakeregfile_64x64 + FIXED ( 109890 488976 ) N ;
    - gen_port_3.u_queue.u_macro fakeregfile_64x64 + FIXED ( 155520 488976 ) N ;
    - gen_port_4.u_queue.u_macro fakeregfile_64x64 + FIXED ( 201150 488976 ) N ;
    - gen_port_5.u_queue.u_macro fakeregfile_64x64 + FIXED ( 246780 488976 ) N ;
    - gen_port_6.u_queue.u_macro fakeregfile_64x64 + FIXED ( 292410 488976 ) N ;
    - gen_port_7.u_queue.u_macro fakeregfile_64x64 + FIXED ( 338040 488976 ) N ;
    - u_fifo_0 fakeregfile_128x64 + FIXED ( 200000 100000 ) N ;
    - u_cell_0 INVx1_ASAP7_75t_SL + PLACED ( 10000 480060 ) N ;
    - u_cell_1 INVx1_ASAP7_75t_SL + PLACED ( 20000 480060 ) N ;
    - u_cell_2 INVx1_ASAP7_75t_R + PLACED ( 30000 480060 ) N ;
END COMPONENTS
PINS 12 ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 22800 0 ) N ;
    - req_valid[1] + NET req_valid[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 68430 522179 ) N ;
    - req_valid[2] + NET req_valid[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 114060 522179 ) N ;
    - req_valid[3] + NET req_valid[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 159690 522179 ) N ;
    - req_valid[4] + NET req_valid[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 205320 522179 ) N ;
    - req_valid[5] + NET req_valid[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 250950 522179 ) N ;
    - req_valid[6] + NET req_valid[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 296580 522179 ) N ;
    - req_valid[7] + NET req_valid[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 342210 522179 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 190000 261089 ) N ;
    - axi_wvalid + NET axi_wvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -200 ) ( 12 200 )
      + PLACED ( 367200 400000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -200 ) ( 12 200 )
      + PLACED ( 0 300000 ) N ;
    - mem_clk + NET mem_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -12 -200 ) ( 12 200 )
      + PLACED ( 0 50000 ) N ;
END PINS
END DESIGN
