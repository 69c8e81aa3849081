Cell growth from synthesis to the routed layout
===============================================

Synthesis gives the design 119,186 standard cells (the top's 17,278 and four
banks of 25,477), and the routed layouts of commit 9efee14 (RTL 6a5de55)
hold 179,014, so placement, the clock trees and the repairs add 59,828
cells (+50.2%). Here a cell is a standard cell without taps and fill. The
SRAMs, register files and bank instances are left out, so synthesis' own
counts (25,486 for the bank and 17,294 for the top) are larger by their 9
and 16 macro instances. The plan expected about 109,000 cells as placed.

Commit 9efee14 rebuilt the top with a new clock stage (runs/clock_balance.rst)
and left the bank's layout as it was at commit cf7823d, so only the top's
counts differ from those first recorded here. The ``make signoff`` run of
commit d486e71 signs off these same layouts.

How the cells were counted
--------------------------

``make cell-growth`` (flow/growth.mk) runs scripts/cell_growth.py on each
level's synthesized netlist and on every stage's DEF in build/flow, with the
areas of the kit's LEF views, and writes build/growth/LEVEL.txt. It took
27 seconds on one thread. A cell belongs to the first stage whose DEF holds
it, and to a kind by the name that the layout scripts or the repairs gave
it:

======================  ================================================  ============================
Kind                    Cells                                             Made by
======================  ================================================  ============================
scan                    flops swapped for SDFH under the same name, and   floorplan swap, stitching
                        the buffers of the tied scan outputs, removed
placement buffers       rebuffer, at placement, numbered before the       timing-driven global
                        stage's first slew repair buffer                  placement
tie cells               tie cells that synthesis did not make             slew and load repair
port buffers            port_buffer                                       clock stage, one per port
bank crossings          crossing, crossing_repeat, fill_split             top placement
clock tree              clkbuf_*, the SRAMs' \*_clock_buffer,             tree builder, clock stage
                        clock_macro
bank clock delay        bank_clock_delay                                  top clock stage
slew and length repair  load_slew, max_length, wire                       slew, load and length repair
setup repair            rebuffer (the rest), remap, split, clone          setup repair
hold repair             hold                                              hold repair
taps, fill              by the LEF class of the cell                      floorplan, finish
======================  ================================================  ============================

Placement and the setup repair that follows it number their buffers from one
counter, which is how the script tells them apart. A cell that a stage both
adds and removes is not seen, such as the 2,190 buffers that the top's setup
repair took out again within the placement stage. The script fails on a cell
that no rule names, an unparsed line and a missing or cut-off file, and
``make cell-growth-bad-input`` shows it failing on the hand-written cases in
tests/cases/cell_growth.

A kind follows the name alone. At the top's routing stage the setup repair,
which runs after the first slew repair, inserted 1,615 buffers (route.log)
under the slew repair's names, 1,246 load_slew and 369 max_length, numbered
28325 to 29939. They are counted below as slew and length repair.

Growth by kind
--------------

The design column counts four banks and the top.

=============================  ===========  =======  ========  ===============
Kind                           Bank (each)  Top      Design    Share of growth
=============================  ===========  =======  ========  ===============
synthesized                    25,477       17,278   119,186
hold repair                    +5,372       +9,948   +31,436   52.5%
placement buffers              +1,718       +5,645   +12,517   20.9%
slew and length repair         +9           +8,613   +8,649    14.5%
clock tree, bank clock delay   +508         +434     +2,466    4.1%
port buffers                   +329         +1,146   +2,462    4.1%
setup repair                   +482         +452     +2,380    4.0%
tie cells                      +23          +773     +865      1.4%
bank crossings                 .            +144     +144      0.2%
synthesized cells removed      -229         -175     -1,091    -1.8%
routed, without taps and fill  33,689       44,258   179,014
cell area (um2)                5,693.6      5,439.8  28,214.2
=============================  ===========  =======  ========  ===============

The cell area grew from 20,037.9 um2 to 28,214.2 um2. Of the 8,176.3 um2,
hold repair takes 2,607.6 um2 and the scan flops, which are 25% larger than
the plain ones, take 2,714.7 um2. The banks' 2,708 taps and the top's 9,163
(1,318 of them in the short rows of the channels) add 19,995 cells more.

The tables below are those of build/growth/llc_bank.txt and
build/growth/ordesa_llc.txt, which ``make cell-growth`` wrote in the ``make
signoff`` run of commit d486e71 from the layouts of commit 9efee14. Area um2
is the area of the cells added, less the area removed, plus the change of
the resized cells. Vt only counts the resized cells that kept their size
and changed their threshold voltage.

Bank
----

Cells added, removed and resized by stage:

=========  ======================  =======  =======  =======  =======  ========
Stage      Kind                      Added  Removed  Resized  Vt only  Area um2
=========  ======================  =======  =======  =======  =======  ========
floorplan  scan                          .        .    8,092        .     589.9
floorplan  taps                      2,708        .        .        .      79.0
place      synthesized logic             .       76    4,657    3,139      18.9
place      scan                          .        4        .        .      -0.3
place      placement buffers         2,153        .        .        .     172.9
place      tie cells                    23        .        .        .       1.0
place      slew and length repair        1        .        .        .       0.1
cts        synthesized logic             .       25    4,277    3,599       0.2
cts        placement buffers             .      403      667      176     -27.0
cts        port buffers                329        .        .        .      24.0
cts        clock tree                  508        .        .        .      94.3
cts        slew and length repair        .        .        1        .         .
cts        setup repair                253        .        .        .      17.9
cts        hold repair               4,359        .        .        .     347.3
route      synthesized logic             .      124    2,826    2,196     -13.2
route      placement buffers             .       32      450      102      -0.5
route      slew and length repair        8        .        .        .       1.1
route      setup repair                236        7       51        9      28.5
route      hold repair               1,017        4      309        2      85.4
final      fill                    245,237        .        .        .   7,001.7
=========  ======================  =======  =======  =======  =======  ========

Cells by kind in the routed layout, against synthesis:

===========================  =======  ======  ========  ==========
Kind                           Cells  Growth  Area um2  Growth um2
===========================  =======  ======  ========  ==========
synthesis                     25,477       .   4,353.0           .
synthesized logic             25,248    -225   4,948.6        +6.0
scan (8,092 swaps)                 .      -4         .      +589.6
placement buffers              1,718  +1,718     145.4      +145.4
tie cells                         23     +23       1.0        +1.0
port buffers                     329    +329      24.0       +24.0
clock tree                       508    +508      94.3       +94.3
slew and length repair             9      +9       1.2        +1.2
setup repair                     482    +482      46.5       +46.5
hold repair                    5,372  +5,372     432.6      +432.6
final without taps and fill   33,689  +8,212   5,693.6    +1,340.6
taps                           2,708       .      79.0           .
fill                         245,237       .   7,001.7           .
===========================  =======  ======  ========  ==========

Hold repair cells by where their chain starts and ends:

===============  =====================  =====  =====
Chain starts at  Chain ends on          Cells  Share
===============  =====================  =====  =====
flop             flop SI                2,348    44%
logic            fakeram_256x128 input  1,165    22%
input port       flop D                   700    13%
logic            logic                    663    12%
logic            fakeram_256x64 input     327     6%
logic            fakeram_32x46 input      109     2%
input port       logic                     31     1%
input port       flop SI                   13     0%
flop             fakeram_256x64 input      10     0%
flop             logic                      4     0%
flop             flop D                     1     0%
logic            flop D                     1     0%
===============  =====================  =====  =====

Top
---

Cells added, removed and resized by stage:

=========  ======================  =========  =======  =======  =======  ========
Stage      Kind                        Added  Removed  Resized  Vt only  Area um2
=========  ======================  =========  =======  =======  =======  ========
floorplan  scan                            .        .    4,893        .     356.7
floorplan  taps                        9,163        .        .        .     267.2
place      synthesized logic               .        .    2,585    1,118      27.0
place      scan                            .        5        .        .      -0.4
place      placement buffers           6,119        .        .        .     615.3
place      tie cells                     773        .        .        .      33.8
place      bank crossings                141        .        .        .      37.0
place      slew and length repair        689        .        .        .      76.4
place      setup repair                  204        .        .        .      16.1
cts        synthesized logic               .      166    1,690      831     -24.7
cts        placement buffers               .      474    2,950      486     -77.9
cts        port buffers                1,146        .        .        .      83.5
cts        bank crossings                  .        .        7        .      -0.6
cts        clock tree                    423        .        .        .      70.9
cts        bank clock delay               11        .        .        .       0.8
cts        slew and length repair         97       60      424       34       3.4
cts        setup repair                  289       45       59        6      24.2
cts        hold repair                 7,136        .        .        .     624.5
route      synthesized logic               .        4    1,330      796       1.2
route      placement buffers               .        .    3,204      961      12.0
route      bank crossings                  3        .        6        .       1.2
route      bank clock delay                .        .        4        4         .
route      slew and length repair      7,887        .      377       95     680.1
route      setup repair                    5        1       88       31       0.5
route      hold repair                 2,812        .      740        1     252.6
final      fill                    1,578,968        .        .        .  45,873.8
=========  ======================  =========  =======  =======  =======  ========

Cells by kind in the routed layout, against synthesis:

===========================  =========  =======  ========  ==========
Kind                             Cells   Growth  Area um2  Growth um2
===========================  =========  =======  ========  ==========
synthesis                       17,278        .   2,625.9           .
synthesized logic               17,103     -170   2,985.8        +3.5
scan (4,893 swaps)                   .       -5         .      +356.3
placement buffers                5,645   +5,645     549.4      +549.4
tie cells                          773     +773      33.8       +33.8
port buffers                     1,146   +1,146      83.5       +83.5
bank crossings                     144     +144      37.7       +37.7
clock tree                         423     +423      70.9       +70.9
bank clock delay                    11      +11       0.8        +0.8
slew and length repair           8,613   +8,613     759.9      +759.9
setup repair                       452     +452      40.8       +40.8
hold repair                      9,948   +9,948     877.2      +877.2
final without taps and fill     44,258  +26,980   5,439.8    +2,813.9
taps                             9,163        .     267.2           .
fill                         1,578,968        .  45,873.8           .
===========================  =========  =======  ========  ==========

Hold repair cells by where their chain starts and ends:

===============  ========================  =====  =====
Chain starts at  Chain ends on             Cells  Share
===============  ========================  =====  =====
logic            fakeregfile_64x64 input   3,103    31%
input port       flop D                    2,311    23%
flop             logic                     1,241    12%
flop             flop SI                   1,057    11%
input port       logic                       823     8%
input port       fakeregfile_128x64 input    590     6%
flop             fakeregfile_128x64 input    235     2%
logic            flop D                      230     2%
llc_bank output  flop D                      178     2%
logic            logic                        68     1%
flop             fakeregfile_64x64 input      57     1%
logic            fakeregfile_128x64 input     27     0%
flop             flop D                       16     0%
llc_bank output  logic                         7     0%
input port       flop SI                       5     0%
===============  ========================  =====  =====

What each kind is for
---------------------

Hold repair is the largest kind at both levels, and it is needed. The tree
stage left the bank 43.1 ps short of hold at a data macro's write data
(g_data[2].u_data.u_macro/wd_in[90]) and the top 87.9 ps short at a queue
macro's (g_port[7].u_port.u_queue.u_macro/wdata_in[11]), before its hold
repair.
Hold is repaired at the fast corner, where fast flops meet the SRAMs' and
register files' typical-only hold of 50 ps, whose delays are also taken 10%
early. In the bank, 2,361 hold cells (44%) lengthen the scan chains' paths
into the flops' SI pins, which the shift mode needs as much as the
functional mode, and 1,611 (30%) the paths into the SRAMs. In the top, 4,012
(40%) stand in front of the register files, 590 of them behind input ports,
and 3,139 more (32%) behind the other input ports, whose minimum input delay
is 0 ps at the registers' mean clock arrival. The repair aims at 15 ps over
the 8 ps hold uncertainty, and sign-off read +10.9 ps on the bank and
+13.9 ps on the top at the fast corner, so the margin is needed.

Timing-driven global placement buffers the long nets as it places, by 3.9%
of the bank's cell area and 29.6% of the top's. These are the crossbars',
ports' and memory side's nets, up to several hundred microns long in the
top, which is sized by its wiring. The setup repairs that followed took out
the buffers that did not pay (2,190 within the top's placement stage, then
474 at the tree stage and none at routing), and the 1,718 and 5,645 that are
left are kept.

The plan puts one buffer on every switching port, which the sign-off's
electrical check also asks for: 329 in the bank and 1,146 in the top. The
clock trees hold 499 buffers in the bank, with 9 more, one beside each
SRAM's clock pin, and 407 in the top, with 16 in front of the register
files. The 11 bank clock delay buffers centre the banks' registers on the
top's, and the routing stage changes the threshold voltage of 4 of them
(runs/clock_balance.rst). The 144 bank crossing cells are the 132 fill data
splitters under u_bank3 and 12 strong drivers and repeaters of nets that
cross a bank. Placement put in 9 of them, which the first global route and
the slew limit called for (top_first_global_route.rst), and the routing
stage 3 more, on nets that crossed a bank when it started. Setup repair adds
482 and 452 cells, and 1,615 more in the top that are counted as slew and
length repair. The repairs also resize cells, 4,945 at the bank's tree
stage, 3,775 of them only in threshold voltage.

Scan adds no cells. The 8,092 and 4,893 flops are swapped for scan flops
in place, and stitching removes the 4 and 5 buffers that drove the scan
outputs from a tie cell. No chain crosses a clock domain, so there are no
lockup latches or scan multiplexers.

Each tie cell that the slew and load repair adds drives one pin. In the
top, 768 of the 773 tie the write mask of a register file high, one bit
each. One tie cell per macro would do, but they take only 33.8 um2 and no
timing, so they are left as they are.

What is not needed
------------------

Of the top's 8,613 slew and length repair cells, 7,887 are added at routing.
Setup repair made 1,615 of them, and about 6,000 answer no limit. The
routing stage's first slew repair, with its 15% slew margin, found 634 slew
violations and 266 long wires, and also 5,775 nets whose edges it sharpened
against crosstalk noise, a cure that the layout tool applies in a design
with hardened blocks. It added 5,825 buffers on 5,688 nets. Sign-off checks
slew, capacitance and fanout against Liberty's and the SDC's limits, and has
no noise check, so these cures serve no target. The bank's routing repair
made none.

To show it, the top's routing and finish stages were run again, in a scratch
folder on two threads instead of four, from the tree stage's database of the
layouts of commit cf7823d, with the layout tool's noise cures turned off and
nothing else changed. The first slew repair then found 53 slew violations
and added 25 buffers.

====================================================  ========  ========
Top, final stage, extracted                           Flow      Trial
====================================================  ========  ========
cells without taps and fill                           42,500    36,268
slew and length repair cells                          6,928     744
hold repair cells                                     9,865     9,810
cell area (um2)                                       5,249.1   4,732.2
setup WNS, slow corner, 1.111 ns (ps)                 +37.8     +38.7
hold WNS, fast corner (ps)                            +15.2     +13.5
global route overflow after repair (tracks)           80        30
router markers                                        0         0
slew, capacitance and fanout violations               none      none
====================================================  ========  ========

Without the cures the top has 6,232 fewer cells (14.7%) and 516.9 um2
less cell area, and less congestion. Setup is 0.9 ps better, and hold 1.7 ps
worse but still above the 10 ps that the routed repair aims at.

The same trial was repeated from the tree stage of the new clock stage
(each bank centred on the top's registers, see runs/clock_balance.rst),
with the tree, routing and finish stages all run without the cures, on four
threads. It gave 36,308 cells, but setup fell from +33.8 ps to +16.0 ps and
hold at the fast corner from +15.2 ps to +11.5 ps against the same stages
with the cures. The worst setup path there runs from req_wstrb[23] through
nine hold buffers into a queue's register file, so the cures' sharper edges
were buying setup slack on paths that hold repair had lengthened. The cures
serve no limit, but leaving them out cost 18 ps of the setup margin that
the 900 MHz revision needs and hold fell below the 15 ps that the tree
stage's repair aims at, so the flow keeps them.

What was not checked
--------------------

The hold figures above are those of the ``make signoff`` run of commit
d486e71, whose slack check passed on both levels. The top's run had not
finished its other checks when this record was written. Sign-off was not run
on the trials, so their slew, hold and IR drop at sign-off are not known.
The counts do not tell which repair resized a cell, only the stage. Which of
the top's routing-stage slew buffers are noise cures rests on the trial, not
on their names.
