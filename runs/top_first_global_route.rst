First top-level global route
============================

The top was run from floorplan to global route on the placed abstract of the bank (117.45 x 177.39 um), with the command below, at 4 threads and the slow corner, against 1.111 ns. Each run from floorplan to global route takes about a minute.

.. code-block:: sh

   make -f flow/flow.mk -f flow/ordesa_llc.mk groute-ordesa_llc picture-ordesa_llc

Cause
-----

In the first run the router reported 2,257 tracks of horizontal overflow in the channel between u_bank0 and u_bank3, at x 70 to 125 um, and 26 in the north band. The channel's horizontal demand was, by the banks' pins that each net reaches: u_bank0's mem_flit 9,062 um, the fill_data broadcast 6,079 um, and u_bank3's request and response buses 7,000 um, while M7 over u_bank3 carried 4.6% of its tracks. Synthesis names only the registers, so the flit merge of the scheduler (about 400 gates) was placed by wire length alone, at the mouth of the channel (x 147 to 159 um, y 277 to 285 um), which is the median of the four banks' memory pins. u_bank0's 128-bit flit and its offers then ran east along the channel to it, and the buffers at u_bank0's pins were spread along the channel by the same pull. Every such net lay inside the channel's height, so the router had no other way.

Fix
---

- The scheduler, its flit merge and the core side of the FIFOs (2,367 cells: the named registers clocked by core_clk and the unnamed gates of their fan-in cones) are placed in an inclusive region in the south strip, under u_bank3's memory pins (x 1.1 to 61.1 um, y 1.1 to 85.0 um). u_bank0's memory nets then drop straight south over u_bank3, and u_bank1's and u_bank2's come down the middle strip. The region stops 16 um below u_bank3, since the placer keeps other cells out of a region and the buffers at u_bank3's pins need those rows.
- The channel between u_bank0 and u_bank3 has a placement blockage east of the memory pins (x 61 to 128.5 um), and its taps are removed. Cells are still allowed under the pins themselves, where each net's first buffer stands.
- No routing-layer adjustment is set in the channels. An adjustment of 0.6 on M2, M4 and M6 in the channel was tried, and left 19,000 tracks of overflow against the reduced capacity (all on free tracks) without moving the remaining nets, because they join pins and buffers inside the channel's height.

The channel widths stay at 10 um, the band at 60 um and the strip under u_bank2 at 25 um. No region or pin edge of the plan was changed. The strip under u_bank2 uses at most 18% of any layer, so 18 um would also route, but it only moves the notch's north edge (the box stays 371.6 x 526.8 um), so it is left for the DRAM controller's outline to decide.

Results
-------

Usage of each layer's tracks after a 0.25 reserve, before and after the fix, with the router's overflow in tracks (every overflow was against the reserve, on edges with free tracks):

============  =======  =======  =======  =======  =======  =======  ========
Region        M2 %     M3 %     M4 %     M5 %     M6 %     M7 %     Overflow
============  =======  =======  =======  =======  =======  =======  ========
north_band    18 / 18  10 / 10  32 / 32  8 / 8    33 / 33  6 / 7    26 / 33 
south_strip   4 / 8    4 / 6    6 / 14   4 / 5    7 / 15   4 / 5    0 / 0   
middle_strip  5 / 3    18 / 16  7 / 6    16 / 15  6 / 6    16 / 16  0 / 0   
notch_strip   14 / 11  2 / 2    16 / 18  1 / 2    16 / 17  0 / 1    0 / 0   
west_channel  61 / 42  15 / 9   66 / 48  9 / 9    62 / 45  5 / 7    2257 / 0
channel_0_1   0 / 0    6 / 12   0 / 0    8 / 17   0 / 0    12 / 20  0 / 0   
channel_1_2   0 / 0    0 / 0    0 / 0    0 / 0    0 / 0    0 / 0    0 / 0   
============  =======  =======  =======  =======  =======  =======  ========

The region run was then repeated with setup repair at placement (repair_timing
after the fan-out buffering, as in the bank's flow), which buffers the core
reset net toward the budget registers:

=================================  ==========  ==========  ============
Figure                             Before      After       With repair
=================================  ==========  ==========  ============
Overflow, whole top (tracks)       2,283       35          25
Placed setup WNS (ps)              -11.0       -71.2       -22.0
Placed setup TNS (ps)              -11.0       -676.6      -22.4
Setup WNS on global routes (ps)    49.6        2.8         147.3
Placed hold WNS, ideal clock (ps)  -40.7       -40.7       -40.7
=================================  ==========  ==========  ============

The layout after the fix is in the picture below, with the supply grid hidden. The memory region is the shaded box in the southwest corner.

.. image:: ../doc/images/ordesa_llc_groute.png
   :width: 60%

Open items
----------

- The north band keeps 33 tracks of overflow in small spots at the crossbars (x 150 to 165 um, y 480 to 520 um). Earlier runs of the same band gave 2 to 79 tracks, so this spread comes from placement, not from the band's height. Band usage is at most 33% on any layer, so its height stays 60 um.
- Without setup repair the placed WNS was -71.2 ps, from the core reset register (u_reset_control.core_logic_rst_q) to u_config's budget registers, which the region pulls toward the scheduler. Setup repair at placement brings it to -22.0 ps, within 5% of the period.
- The fill_data broadcast still sends 93 nets along the channel east of the memory pins (4,217 um), and u_bank3's response data sends 89 nets (3,142 um). They fit there, but their trees were not checked against the plan's routes.
- Detailed routing, the clock tree and the routed bank's views were not run. The region was not tried with other placement seeds.
