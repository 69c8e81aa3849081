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

Second round
------------

The bank's RTL and abstract changed after the first round. The abstract is now 117.83 x 177.39 um, with the memory-side pins on the south edge at x 15.6 to 56.9 um and the request, response and configuration pins on the north edge at x 30.8 to 81.6 um. With the first round's floorplan the top placed at +76.5 ps, but the router reported 709 tracks of horizontal overflow in the channel between u_bank0 and u_bank3, all at x 55 to 75 um, and 1 in the band.

Cause
~~~~~

The channel's horizontal guides were traced back through the buffers to the bank pins that each net reaches. u_bank0's mem_flit took 12,792 um of them, the fill_data broadcast 10,822 um and u_bank3's rsp_data 4,740 um, while M7 in the channel was at 6% of its tracks. Every such net crossed a bank from north to south, and the placer left 567 cells over the banks, where no row exists. Setup repair then put its buffers for these nets in the nearest free rows, which lie beside the bank, and the legalizer moved the others there. A bit of u_bank0's flit, for example, ran from its pin to a buffer at (51.4, 281.1), east along the channel to (129.0, 279.7), down the middle strip and back west to the flit merge at (47.1, 81.3). u_bank3's response crossbar registers stood in the middle of the band, so its rsp_data went east along the channel too. The fill_data broadcast has a second cause: the Steiner tree of the four bank pins joins u_bank0's pins to u_bank1's branch along the channel (81 um), which is shorter than the climb over u_bank3 (187 um).

Fix
~~~

- The crossbar registers on u_bank0's and u_bank3's side (the request crossbar's bank 0 and bank 3 output registers and the response crossbar's bank 0 and bank 3 landing registers, 354 flops) are held in a region in the band above u_bank0 (x 1.1 to 118.9 um, y 465.8 to 495.7 um).
- The fill data of u_bank3 and u_bank0 is split under u_bank3: one BUFx12f per bit (132 in all, with fill_entry, fill_last and fill_error) in a region at x 31.1 to 65.1 um, y 89.1 to 99.9 um drives both banks' pins over u_bank3 on M7. The buffers are held from buffer removal until the placement is legal.
- After global placement and again after setup repair, every cell that stands over a bank is moved to the nearer of the bank's north and south edges at its own x.
- Each net that crosses a bank from north to south gets one BUFx12f as its driver (434 nets), and is held from repair until the placement is legal, so that repair does not split the crossing through the rows beside the bank.
- The channel's placement blockage now starts east of u_bank3's north-edge pins (x 84.7 um) instead of east of the memory pins, because the buffers at those pins now stand in the channel.

The channels stay at 10 um, the band at 60 um and the strip under u_bank2 at 25 um.

Results
~~~~~~~

The scripts and settings were run with ``make -f flow/flow.mk -f flow/ordesa_llc.mk groute-ordesa_llc picture-ordesa_llc`` and gave the same figures twice. The router's summary lines:

.. code-block:: text

   Timing: period 1111 ps, setup WNS 127.9 ps, TNS 0.0 ps, hold WNS -40.7 ps
   Congestion: north_band      overflow 61 horizontal, 0 vertical tracks
   Congestion: west_channel    overflow 0 horizontal, 0 vertical tracks
   Timing: period 1111 ps, setup WNS 158.6 ps, TNS 0.0 ps after global route

Usage of each layer's tracks after the 0.25 reserve, before and after the fix, with the router's overflow in tracks:

============  =======  =======  =======  =======  =======  =======  ========
Region        M2 %     M3 %     M4 %     M5 %     M6 %     M7 %     Overflow
============  =======  =======  =======  =======  =======  =======  ========
north_band    18 / 17  10 / 11  32 / 32  8 / 9    32 / 34  6 / 8    1 / 61
south_strip   9 / 8    7 / 6    16 / 15  5 / 6    16 / 15  5 / 6    0 / 0
middle_strip  3 / 1    20 / 18  6 / 4    18 / 17  5 / 3    18 / 18  0 / 0
notch_strip   11 / 11  2 / 2    18 / 18  2 / 2    17 / 17  1 / 1    0 / 0
west_channel  56 / 22  10 / 12  58 / 31  10 / 11  56 / 28  6 / 10   709 / 0
channel_0_1   0 / 0    4 / 38   0 / 0    6 / 36   0 / 0    8 / 34   0 / 0
channel_1_2   0 / 0    0 / 0    0 / 0    0 / 0    0 / 0    0 / 0    0 / 0
============  =======  =======  =======  =======  =======  =======  ========

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
Overflow, whole top (tracks)       710         61
Placed setup WNS (ps)              76.5        127.9
Placed setup TNS (ps)              0.0         0.0
Setup WNS on global routes (ps)    84.8        158.6
Setup TNS on global routes (ps)    0.0         0.0
Placed hold WNS, ideal clock (ps)  -40.7       -40.7
=================================  ==========  ==========

The target check (``make targets-ordesa_llc``) passes on the new placement, 18 of 18. The picture in the first round's results is now drawn from this run.

Open items
~~~~~~~~~~

- The band keeps 61 tracks of overflow, in spots of 1 and 2 tracks against the reserve around port 3's queue macro (x 160 to 169 um, y 479 to 526 um), where the first round saw 26 to 33. Band usage is at most 34% on any layer. With only bank 3's registers in the band region the band gave 71, and with the region over the band's full height it gave 8,758 and -169.5 ps, so the region stays in the band's lower 30 um.
- The vertical use of the channel between u_bank0 and u_bank1 rose from at most 8% to 38%. It has no overflow, and the nets that use it were not traced.
- The strong crossing drivers were sized for slew at placement only. Detailed routing, the clock tree and other placement seeds were not run.
