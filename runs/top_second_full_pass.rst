Top second full pass
====================

The top was rebuilt from its floorplan to GDS on the views of the routed
bank with its new power grid (see bank_second_full_pass.rst), at 4 threads
against 1.111 ns, with ``make final-ordesa_llc views-ordesa_llc
picture-ordesa_llc``. The first full pass had left four faults: setup on
req_ready, router markers at the notch, the banks' registers clocked early,
and no sign-off run. Fixing them brought up four more, each found in a run
of its own, and the layout at commit a76d783 has none of them. A whole
pass takes about 10 minutes: floorplan and placement 2, clock trees 1,
routing with its repairs 5, finish, GDS and views 2.

Causes and fixes
----------------

**req_ready setup from core_rst_n.** The reset pins had a one-period
``set_max_delay -ignore_clock_latency`` from the pin to everything, and a
zero input delay at the registers' mean clock arrival. After the tree that
input delay carries about 530 ps of latency, while the bound takes no latency
off the output side, so the gate that holds req_ready low had 86 ps where it
had 611 before the tree. A first fix bounded the pins only into registers
and left the pin-to-port path to the port budgets. It timed req_ready, but
the sign-off then read the pins as clocked inputs with their hold cut and
judged a budget they do not have (CI's early check failed on sdc and
constrained). The final constraint bounds every path from the pins again
and puts their zero input delay on the ideal clock, so no latency is
counted at either end.

**Markers at the notch's pins.** The router treats the cut-away notch as
an obstruction, and the AXI pins that touched its edges broke the end-of-line
rule and counted as shorts (788 markers). Worse, the router then stopped
after four rounds with other markers left ("violations at obstructions, pins
or supply wires do not move"). With the pins 48 nm inside the edge, 394
wide-metal spacing markers stayed (the notch counts as a wide shape, which
wants 72 nm). At 96 nm none is left.

**Markers at the FIFO pairs' pins.** The register files' pins are 24 nm
squares on their west edge, next to 96 nm M4 supply pins. The bank's new
width moved the notch and the FIFO pairs by 0.324 um, and the router left
705 markers there. Trial runs with only the FIFO pairs' x changed showed
that it depends on where the M5 tracks (48 nm pitch, 12 nm offset) cross
the pins:

===================  ===========================  ========================
Macro x offset (nm)  Nearest M5 track             Router markers left
===================  ===========================  ========================
0                    12 nm inside the pin edge    1,370 (both columns)
6                    6 nm inside                  705 (first column)
12                   on the pin edge              0
24                   12 nm outside                0
36                   24 nm inside                 921
===================  ===========================  ========================

The offset is from the 0.432 um grid (8 sites, 9 M5 tracks). Every register
file now stands 12 nm past that grid.

**Overflow over the band's middle.** With the queue macros 4 um under the
north edge, the first global route on this bank overflowed by 321 tracks and
by 544 after repair, over port 3's queue macro (only M6 runs east-west over
a macro) and along the top edge at ports 4 and 5, where the ports' wires turn.
The limit of the stage is 500, so detailed routing did not start. A 10 um
strip above the queue macros gave 15 to 40 tracks, and 46 to 117 after
repair, over the runs that followed.

**Banks' registers early.** The tree builder gives the four bank clock pins
about one arrival, which left the banks' registers up to 170 ps before the
top's. The clock stage now reads the middle of each bank's register
latencies from its slow view's clock tree arcs (min_clock_tree_path 208 ps,
max_clock_tree_path 300 ps) and puts BUFx2 cells in front of each bank's
pin, measuring after each, until the bank's range centres on the top's mean
within half a buffer. Two or three buffers a bank were needed:

========  ============  ==========================================
Bank      Buffers       Centre of its registers from the top's mean
========  ============  ==========================================
u_bank0   2             -11.5 ps
u_bank1   3             +5.4 ps
u_bank2   3             +6.6 ps
u_bank3   3             +6.6 ps
========  ============  ==========================================

**Sign-off's placement check stopped.** A physical sign-off run (all
checks but bench, coverage, mutants, gatesim, power and IR) on the layout of
commit 7548687 gave no placement verdict: check_placement stopped with
"vector::_M_range_check: __n (which is 1738) >= this->size() (which is
1274)". The core had no row at all over the upper bank row's 178 um, because
the rows in the 10 um channels were under the 14 um that a tap needs and were
cut, and the check indexes rows by count. Each of the two upper channels now
keeps a 6 um row with a tap at every height, under a placement blockage.
The check then stopped on 19 repair buffers inside the placement regions,
which the DEF writes as fences; the regions only guide placement, and the
finish stage now removes them. On a copy of the layout, the sign-off's
OpenROAD then passes check_placement.

**Slew on a scan_en leaf.** The same run found 39 SE pins at 364 ps of
slew against 320 ps, on one leaf of the scan enable's tree. The SDC holds
scan_en at 0 in func mode, and the timer takes no slew on a constant net, so
repair never saw it. Repair after the tree and on the global routes now
lifts the case analysis for repair_design.

The same run passed lock, size, design, equivalence, the RTL check,
parasitics, slack in both modes at every corner, LVS and the grid. It
failed structure (42 constant AXI burst outputs and 24 unread address bits,
now listed under ``[[allow]]`` with their reasons) and crossings (390
crossings not listed, now under ``[[crossing]]``). It was stopped during
DRC, once the layout had changed.

Results
-------

Timing against 1.111 ns, slack in ps (WNS, TNS 0 unless given after a
slash, failing endpoints in parentheses). Figures before routing are
estimates on placement or global routes. Before the tree's repair, the one
failing endpoint is a request address bit from the crossbar in the band to
u_bank3, the farthest bank:

==========================  =============  ==========  ===========  ==========
Stage                       Setup, slow    Hold, slow  Setup, fast  Hold, fast
==========================  =============  ==========  ===========  ==========
Placed, ideal clocks        -151.9 (1)     -40.8       not read     not read
Tree built, not repaired    -235.3 (1)     -93.1       not read     not read
Tree repaired               +7.8           +30.6       +279.6       +15.0
Global route                +13.9          +16.3       +285.2       -3.4 / -68
Global route repaired       +49.7          +27.8       +299.0       +15.1
Final, extracted            +47.1          +37.8       +299.2       +10.3
==========================  =============  ==========  ===========  ==========

======================================  ==================================
Figure                                  Value
======================================  ==================================
Router markers                          0 (was 788)
Wiring faults                           0
Global overflow, before and after       15 and 117 tracks (was 321 and 544)
repair
core_clk registers, slow corner         mean 510 ps, spread 76 ps
core_clk registers, fast corner         mean 305 ps, spread 29 ps
mem_clk registers, slow and fast        213 and 132 ps, spread 9 and 12 ps
Cells without taps and fill             45,888, 6.7% SLVT
Port buffers                            1,146
======================================  ==================================

Sign-off
--------

The whole sign-off run of this layout at commit a76d783 (``signoff run
signoff/ordesa_llc.toml -j 8 --record``) met slack in both modes at every
corner, at 1.149 ns: setup +79.5 ps (func, slow) and hold +10.2 ps (fast).
Lock, size, structure, design, equivalence, the RTL check, the bench,
coverage, mutants (28 of 30), gatesim, placement, the grid, LVS,
parasitics, corners, power, the macros, clocks, exceptions and the
constraint checks passed. Two checks failed:

* crossings, on two entries that the configuration lacked: core_rst_n also
  gates each port's write data clock gate, and the Gray pointer
  synchronizers are cleared by core_run and the memory side's state. Both
  are listed since commit 2157e40, and ``signoff run --only crossings``
  then passes 8 of 8 items.
* electrical, on slew: u_config.budget[20]'s SI pin at 354.8 ps (slow),
  344.6 ps (typical) and 339.9 ps (fast), and rebuffer7644/A at 325.6 ps
  (slow), against 320 ps, in both modes. It stands in signoff/pending.

Its routing, DRC (207 of 403 windows done after 100 minutes), IR drop and
levels checks had not ended when this record was written, so they are not
reported, and the run wrote no row to runs/signoff.csv. The
lines it gave are in runs/signoff_ordesa_llc_a76d783.txt.

Not checked
-----------

The top has no whole sign-off run that ended. The GDS was checked only by
that run's DRC, on the windows it finished.
