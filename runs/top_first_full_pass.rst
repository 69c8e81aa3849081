First full top-level pass
=========================

The top was taken from its placement through the clock trees, global and
detailed routing, fill and the final checks to a GDS that holds the routed
bank, at 4 threads, against 1.111 ns. The bank entered as the views of its
routed layout (``build/flow/llc_bank/routed``), whose timing views give the
bank's own clock tree delay (300 to 331 ps late at the slow corner), and the
merge took the bank's ``final.gds``. The top's placement and the bank's
results were taken as built:

.. code-block:: sh

   make -f flow/flow.mk -f flow/ordesa_llc.mk final-ordesa_llc \
     TOP_BANK_VIEWS=build/flow/llc_bank/routed \
     -o build/flow/ordesa_llc/place.odb -o build/flow/llc_bank/final.odb \
     -o build/flow/llc_bank/final.def -o build/flow/llc_bank/final.gds \
     -o build/flow/llc_bank/llc_bank.lef -o build/flow/llc_bank/llc_bank_slow.lib \
     -o build/flow/llc_bank/llc_bank_typical.lib -o build/flow/llc_bank/llc_bank_fast.lib

Without ``TOP_BANK_VIEWS`` the stages read the placed abstract, which gives
the bank no insertion delay. That was not run.

============================  ===============  =========
Stage                         Script           Wall time
============================  ===============  =========
Clock trees and repair        ``clock.tcl``    58 s
Routing and routed repair     ``route.tcl``    3 min 25 s
Fill, checks and extraction   ``finish.tcl``   26 s
GDS merge                     KLayout          55 s
============================  ===============  =========

The bank's views were written three times during the pass, and the scripts
were run on each set. The figures below are from the last, and the
earlier runs are named where they differ.

Results
-------

Timing is read on placement estimates after the tree, on global routes, and
on extracted wires after routing (slack in ps, WNS / TNS):

==========================  ===============  ===========  ===========  ===========
Stage                       Setup, slow      Hold, slow   Setup, fast  Hold, fast
==========================  ===============  ===========  ===========  ===========
Tree built, not repaired    -407.0 / -7680   -100.1       18.6         -80.6
Tree repaired               -272.4 / -1589   -52.2        57.7         -32.0
Global route                -262.0 / -1607   -70.6        89.4         -43.8
Global route repaired       -229.2 / -1488   35.1         94.5         15.0
Routed and repaired         -153.5 / -910    35.8         147.2        12.0
Final, extracted            -153.5 / -910    35.8         147.2        12.0
==========================  ===============  ===========  ===========  ===========

The eight failing setup endpoints are req_ready[7:0], all from core_rst_n
(see below). In the core_clk and mem_clk path groups the worst setup slack at
the end is 5.9 ps (req_write[5] into its port's queue macro) and 160.7 ps
(axi_arready). Hold repair after the tree left 1,114 ps of hold TNS at the
slow corner on this run, where the earlier runs closed it, and the repair on
the global routes closed it. No slew, capacitance or fanout limit is broken
at the end. The extracted figures come from one SPEF read for each corner. Extraction alone
in the two-corner session gave the slow corner a core_clk mean of 274 ps, as
at the fast one, and its figures are not used.

Clock arrival at each clock's own registers, late and derated, with the
register files and banks left out (ps):

========  ======  ================  ================  ================  ================
Clock     Corner  Mean, tree        Spread, tree      Mean, final       Spread, final
========  ======  ================  ================  ================  ================
core_clk  slow    550.2             84.3              528.6             117.6
core_clk  fast    326.9             31.9              313.3             48.9
mem_clk   slow    240.8             12.3              212.5             10.5
mem_clk   fast    140.4             18.5              123.8             13.2
========  ======  ================  ================  ================  ================

The tree reaches the banks' clock pins early, from 160 ps (slow) and 100 ps
(fast) after routing, so that the delay of the bank's own tree brings its
registers toward the top's. With the views' delays the banks' registers are
clocked from 378 ps (u_bank1, early) to 500 ps (u_bank2, late) at the slow
corner, against the top's mean of 529 to 550 ps, so the banks run up to
170 ps early. On the bank's second views, with 40 ps less delay in the
bank, the latest bank register came 0 to 32 ps after the top's mean. The
tool's skew report, which counts the macro and bank pins, gives 423 ps at
the slow corner and 243 ps at the fast one for core_clk.

====================================  ==========================
Figure                                Value
====================================  ==========================
Port buffers added                    1,119
Nets held across the banks            427 (tree), 492 (routing)
Overflow after global route           48 tracks, all in the band
Overflow after repair                 63 tracks
Wire length                           823,214 um, M2 to M7
Router's rule markers                 788, all at the notch's pins
Wiring, antennas, supplies, macros    clean
SLVT cells                            3,590 of 46,565 (7.7%)
====================================  ==========================

Cause and fix
-------------

The register files' clock pins were first hung on the leaf of the nearest
register that shared their clock net. The core side of the FIFO pairs has no
such register within 90 um, so its pins went on one leaf 95 to 107 um away.
They were clocked at 708 ps, and the fill data that they launch into the
banks missed setup by 243 ps after repair. Each pin now hangs on the nearest
leaf buffer of its own clock, found by the buffer's place, and through a
BUFx12f beside the pins. Pins over 25 um from that buffer get a second one
halfway.

Each register-file clock pin loads its leaf with 25 fF. The leaves at ports
0 and 2 then had 197 ps of slew at their registers, which came 54 ps after
the mean, and the register spread was 77.8 ps. With a buffer in front of
every leaf's register-file pins it fell to 47.6 ps on the bank's first
views.

The setup and hold repairs after the tree split the nets that cross a bank
through the rows beside it, as at placement. The first global route then
overflowed by 325 tracks in the channel between u_bank0 and u_bank3, and by
about 550 after the repair on the global routes. The crossing nets are now
held on their strong drivers through every repair, as placement does, and
the channel has no overflow.

=======================================  ===========  ===========  ===========  ========  ========
Tree step (slow corner unless named)     FIFO rclk    Setup WNS    Hold, fast   Spread    Channel
=======================================  ===========  ===========  ===========  ========  ========
On a register's leaf                     708.5        -243.1       -65.2        --        --
On the nearest leaf                      609.5        -196.4       12.6         --        325
Crossings held, far pins buffered        551.3        -188.6       10.5         77.8      0
Every pin group buffered                 556.5        -203.9       15.0         47.6      0
The same, bank's second views            556.4        -209.0       14.8         73.6      0
The same, bank's third views             597.0        -272.4       -32.0        84.3      0
=======================================  ===========  ===========  ===========  ========  ========

The FIFO column is the latency at the refill FIFO's read clock (ps), the
setup and hold columns are after the tree's repair, and the channel column
is the overflow there at the first global route (tracks). Dashes were not
measured.

The band keeps 48 to 285 tracks of overflow from run to run, in spots of one
or two tracks around port 3's queue macro (x 160 to 170 um, y 470 to 526 um)
and along the top edge at ports 4 and 5. The detailed router went from
3,910 markers to none but the notch's in six iterations.

Failures
--------

- Setup from core_rst_n to req_ready[7:0] fails by up to 153.5 ps
  (TNS -910.2 ps). The input delay on core_rst_n counts from the registers'
  mean clock arrival, 525.4 ps after routing, but the reset's
  ``set_max_delay -ignore_clock_latency`` takes no latency off the output side,
  so the 239.1 ps path has 85.6 ps where it had 611 ps before the tree. The
  constraint must be changed, for example by bounding this path without
  ``-ignore_clock_latency``, or by leaving req_ready to the port budgets alone.
- The router's checker leaves 788 markers (394 end-of-line spacing and 394
  shorts), every one between a pin on the notch's edges and the
  notch, which the router counts as an obstruction: the W, R and B pins on M4
  at x 187.0 um and the AW and AR pins on M5 at y 262.2 um. OpenROAD's own
  checker, run on those two strips of the earlier run's final DEF, found no
  marker at the AW and AR pins, but 71 on M2 and M3 (51 end-of-line
  keep-out, 13 spacing, 7 end-of-line) about 1.5 um inside the W, R and B
  pins, which the router's checker does not report. Neither was traced
  further.
- The banks' registers run up to 170 ps before the top's on the latest
  views (see Results). The tree builder balances the bank pins with one
  delay for the whole bank, while the slow view gives from 205 ps to the
  bank's earliest registers up to 331 ps to its latest.
- After the tree the timer lists the 24 request address bits below the word
  offset (req_addr[2:0] of each port), which drive nothing, as unconstrained
  endpoints. The stages' own check passes them and fails on any other gap.
- The core_clk register spread is 117.6 ps at the slow corner after routing
  (72.8 and 103.6 ps on the bank's earlier views). On the earlier views the
  earliest registers were the refill information FIFO's read side in the
  memory region (x 58 um, y 40 um), 60 ps before the mean, and the latest
  were port 1's rsp_data registers behind their clock gate, 43 ps after it,
  which drive ports. The tree's limit was 30 ps, and the tree builder
  reported that its 62 ps reserve for legalizing and routing took up the
  whole limit. A repair of the routed tree was tried on an earlier run and
  undone by the tool, since it made core_clk worse. Trees
  built with a 70 ps limit, or without regard to timing, gave spreads of 92.5
  and 82.4 ps after the tree, 56 and 60 ps more latency and worse slack, so
  the 30 ps limit stays.

Not checked
-----------

No sign-off check was run on this layout, and the GDS was not run through a
DRC or LVS deck. Timing was read in the functional mode only, at the slow and
fast corners, from one extraction. The clock slew at the typical corner, the
banks' pins in flat timing, the final netlist's equivalence, IR drop and
power were not checked. ASAP7 has no antenna rules, so the antenna checks
pass trivially. Only one placement was routed.
