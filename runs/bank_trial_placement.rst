Bank trial placement at 1.111 ns
================================

The first full-size bank was synthesized, floorplanned at 53% starting
utilization, scan-swapped, given its grid and placed, then timed at the slow
corner against 1.111 ns (900 MHz) with 5% OCV, 3% setup uncertainty, scan
flops and clock gates in, and ideal clocks. The RTL is that of commit
9de6e07. Command, at 4 threads::

   make place-llc_bank abstract-llc_bank

Synthesis and FILL_LINES
------------------------

The plan leaves FILL_LINES to the first synthesis, within 1 to 4, to bring
the bank nearest its estimate of 23,000 cells.

===========  ======  =========  ==================
FILL_LINES   Cells   Registers  Cell area (um2)
===========  ======  =========  ==================
1            21,354  not kept   not kept
2            23,912  8,084      10,588.5
===========  ======  =========  ==================

FILL_LINES stays at 2, which is 912 cells over the estimate against 1,646
under for one fill line. The top, synthesized with the bank as a black box,
has 17,313 cells, so the design has 17,313 + 4 x 23,912 = 112,961 cells.

Outline and placement
---------------------

The core is 115.67 x 175.23 um and the die 117.83 x 177.39 um. Synthesized
cells and macros fill 53.0% of the core, and 56.8% after placement, scan
repair and setup repair. SLVT cells are 4.2% of the placed cells. The four
chains hold 2,021 flops each.

Timing
------

Setup was met before repair (WNS +52.8 ps) and after it:

=============================  ============  ===========
Figure                         Before        After
=============================  ============  ===========
Setup WNS (ps)                 +52.8         +50.2
Setup TNS (ps)                 0             0
Hold WNS, ideal clock (ps)     not reported  -9.3
=============================  ============  ===========

The worst paths, from build/flow/llc_bank/place_timing.rpt::

   Startpoint: bank_rst_n$_DFF_P_
   Endpoint: u_control.victim_state[1][1]$_SDFFE_PP0P_
                                    50.23   slack (MET)
   Startpoint: u_control.s4_row[47]$_DFF_P_
   Endpoint: u_control.u_pending_writes.g_entry[5].g_byte[3].stored[1]$_DFF_P_
                                    62.16   slack (MET)

The first is the boundary reset register's tree to the victim state, the
second the cycle-5 SEC-DED check and merge into the pending-write entries,
which carries an FAx1 from the syndrome. Before the reset was registered at
the bank's boundary, the worst path started at the core_rst_n port and went
through the control logic, against the rule that every bank input reaches a
flop through one gate at most.

Not checked
-----------

Hold is shown with ideal clocks only; the clock tree, routing and extraction
have not been run, so these figures are estimates of placement. The SRAM
views are typical only.
