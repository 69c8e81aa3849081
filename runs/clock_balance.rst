Clock balance across the hierarchy
==================================

Flat timing of the layouts of commit cf7823d put u_bank0's registers 30.0 ps
after the mean clock arrival of the top's own registers at the slow corner,
and u_bank3's 15.6 ps before it, where the top's clock stage had reported
each bank within 10.2 ps. Before the review fixes the worst bank had been
10.2 ps off. The 900 MHz ECO freezes the clock roots, so the banks had to be
centred in the 870 MHz database.

Cause
-----

The clock stage puts a chain of delay buffers in front of each bank's
core_clk pin and measures the bank's registers against the top's mean after
each buffer. It measured with the buffer at the pin, before legalization.
The rows beside u_bank0's pin are full, and the detailed placement that
followed moved u_bank0's three buffers 30 um north, next to the tree's root
buffers. The last BUFx2 then drove 3.1 fF of wire, and the edge at the
bank's pin slowed from 27 ps to 50 ps. Read from the routed layout:

=======  ==================  =============  ========  ====================
Bank     Buffer to pin (um)  Pin slew (ps)  Pin (ps)  Registers, flat (ps)
=======  ==================  =============  ========  ====================
u_bank0  30                  50.4           263.7     +30.0
u_bank1  1                   27.9           247.8     +9.7
u_bank2  1                   27.1           229.3     -8.9
u_bank3  1                   27.0           222.6     -15.6
=======  ==================  =============  ========  ====================

Two smaller errors came on top of that. The stage took a bank's latency as
the middle of its timing view's clock tree arcs, whose late end is the
SRAMs' clock pins, 60 ps after the flops, so every bank was placed about
10 ps early. And the placement estimate of the trunks differs from the
routed wires by up to 11 ps per bank, most on the 210 um trunk to u_bank3.

Fix
---

Commit 9efee14 changes three stages:

* The bank's view stage writes the mean clock latency of its 8,092
  registers beside each timing view (llc_bank_CORNER.latency, 237.6 ps at the
  slow corner with no slew at the port).
* The top's clock stage legalizes after each delay buffer and measures the
  bank as the arrival at its pin plus that mean, corrected for the pin's slew
  by the slope of the view's clock tree arcs. It adds BUFx2 until the bank is
  at or after the top's mean, then gives each buffer in turn the RVT, LVT or
  SLVT flavour that leaves the bank nearest the mean.
* The routing stage repeats the flavour trim on the extracted wires after
  the routed repair. A flavour swap keeps the cell's footprint and pins, so
  nothing is placed or routed again. Global routing's estimate put the top's
  registers 60 ps late, so the trim waits for extraction.

Result
------

From the flow's own logs (build/flow/ordesa_llc/cts.log, route.log and
final.log) at the slow corner, offsets of each bank's register mean from the
top registers' mean:

=======  ===============  ================  ===================  =====================
Bank     cf7823d, flat    9efee14, tree     9efee14, routed      Chain at 9efee14
=======  ===============  ================  ===================  =====================
u_bank0  +30.0            -5.3              -0.3                 RVT, RVT
u_bank1  +9.7             +1.7              -0.1                 LVT, RVT, RVT
u_bank2  -8.9             +1.5              -1.0                 SLVT, RVT, RVT
u_bank3  -15.6            -1.5              -2.4                 RVT, LVT, RVT
=======  ===============  ================  ===================  =====================

The flow's timing on the new top, at 1.111 ns after extraction, is setup
+33.8 ps at the slow corner and hold +15.2 ps at the fast corner (+37.8 ps
and +15.2 ps before), with 0 router markers. The top's own registers have a
mean latency of 488.0 ps at the slow corner and a spread of 75.5 ps.

Flat timing of these layouts (``make flat-timing`` in the ``make signoff``
run of commit d486e71, runs/make_signoff.rst) reads both levels together,
each bank through its own SPEF. Insertion delay is the mean clock latency
of each group's flops from the core_clk pin, and skew is their spread:

=======  =====  ==========  ==========  ======  ==========  ==========  ======
Group    Flops  Slow mean   Slow skew   Offset  Fast mean   Fast skew   Offset
=======  =====  ==========  ==========  ======  ==========  ==========  ======
top      4,362  487.9       75.4        0.0     291.6       28.1        0.0
u_bank0  8,092  488.2       29.4        +0.3    286.3       20.5        -5.3
u_bank1  8,092  488.1       29.4        +0.2    288.2       20.5        -3.3
u_bank2  8,092  487.1       29.4        -0.8    292.8       20.5        +1.3
u_bank3  8,092  485.9       29.4        -2.0    289.9       20.5        -1.6
=======  =====  ==========  ==========  ======  ==========  ==========  ======

All times are in ps. Inside a bank the skew is the bank's own, 29.4 ps at
the slow corner. The flat run took the port budgets' reference register
among the top's own registers (commit b0c08e1), and its func mode has setup
+62.3 ps and hold +35.2 ps at the slow corner and hold +14.1 ps at the fast
one, at 1.149 ns.

Not checked here
----------------

A trial of the clock stage without the router's crosstalk cures, on the same
placement, put the banks at +1.7, +2.2, +1.7 and -2.9 ps, so the trim holds
when the routing changes. The fast corner was not balanced on its own. The
flavours are chosen at the slow corner, and the fast corner's offsets, up to
5.3 ps, are read only in flat timing.
