Bank second full pass
=====================

The bank's first whole sign-off left two router markers and a static drop of
2.32% on VDD and 1.60% on VSS against the bank's 1%. This pass changed the
floorplan and the power grid, rebuilt the bank from its floorplan to GDS and
its routed views with ``make final-llc_bank views-llc_bank`` (placement and
the tree at 4 threads, routing at 8; about 2.5 minutes in all), and ran the
whole sign-off twice: once on an intermediate grid, and once on the final
one.

Causes and fixes
----------------

**M4 spacing at the stacked data macros.** The two data macros of each
column abutted. The upper macro's lowest pin (rd_out[0]) stood 48 nm above
the lower macro's full M4 obstruction, and the wide-metal rule wants 72 nm.
Neither shape can move, so the floorplan now leaves two rows (0.54 um)
between the stacked macros. The core grows to 175.770 um tall and, at 53.0%,
115.344 um wide.

**IR drop at the tag macros.** The sign-off's current trace showed nearly
all of the drop at the four tag macros and the check macro on the spine. Up
to 2.4 mA ran through single M5-M6 cuts (11.8 ohm each) of one 0.12 um
stripe of the macro grid, and 1.2 mA along each 0.288 um M6 pin over the
5 um to the nearest feed. Feeds are where the top's M7 straps (10.8 um
apart) cross the bank's M6 pins, so halving the M6 pitch doubles the feeds
as well as the metal. Variants were judged by a static analysis of the
power grid stage with the SRAMs' powers only, which reads a third to a half of
the sign-off's drop:

======================================================  ============
Grid (M6 pins, M5 over the macros)                      Drop, VDD
======================================================  ============
5.4 um, 0.12 um stripes at 2.7 um (first pass)           8.8 mV
5.4 um with 0.576 um pins                                8.0 mV
5.4 um, 0.312 um stripes at 2.7 um                       5.1 mV
2.7 um, 0.312 um stripes at 2.7 um                       2.3 mV
2.7 um, 0.312 um stripes at 2.7 um, 1.35 um over tags    1.3 mV
======================================================  ============

The whole sign-off of the fourth grid (run 1 below) read 0.96% on VDD, under
the limit but with no room for the 900 MHz ECO's higher power, so the tag
macros got their own macro grid at 1.35 um, the fifth row.

The feed points were a typed list of 363 points in the configuration. They
are now written by scripts/power_sources.py from the top's floorplan DEF and
the bank's LEF into signoff/llc_bank.power.toml (715 points per rail), and
``make signoff`` fails when the committed file no longer matches.

Sign-off
--------

Run 1 was on the fourth grid, with the bench of commit 121f800 in the middle
of its changes, so its mutants check could not run (a bench run failed on
the RTL as the check reads it). It also passed every other check, and the
routing, IR, gatesim and record rows left the pending list. Run 2, on the
fourth grid with the bench of commit 01cc43c, failed only electrical: nine
pins of one scan_en inverter at 392 ps of slew against 320 ps. The SDC holds
scan_en at 0 in func mode and the timer takes no slew on a constant net, so
no repair had seen it; repair now lifts that case analysis. Run 3 is the
final grid at commit 9a4d53b, and gave SIGNOFF PASS (runs/signoff_llc_bank.txt).

=====================  ===================  ===================
Figure                 Run 1 (fourth grid)  Run 3 (final)
=====================  ===================  ===================
IR drop, VDD           0.963% (6.74 mV)     0.626% (4.38 mV)
IR drop, VSS           0.667% (4.67 mV)     0.564% (3.95 mV)
Router markers         0                    0
Setup slack, SS        +124.0 ps            +87.7 ps
Hold slack             +10.9 ps             +12.9 ps
Power, workload, TT    50.76 mW             50.85 mW
Mutants caught         not judged           30 of 30, control 17 of 20
Verdict                FAIL (mutants)       PASS, 28 checks
=====================  ===================  ===================

The worst drop stays at the tag macros (g_tag[1] for VDD, g_tag[3] for
VSS). The final layout has 32,661 cells without taps and fill, 1.0% of them
SLVT, at 59.8% of the core after the tree and repairs, and the flow reads
setup +38.9 ps and hold +24.2 ps (slow) and +10.3 ps (fast) against
1.111 ns after extraction.

.. image:: ../doc/images/llc_bank_final.png
   :width: 240px
   :alt: the routed bank, data macros on the west and east edges, tag and check macros on the spine
