Bank timing ECO to 900 MHz
==========================

The bank's routed 870 MHz layout is the one rebuilt after the review fixes
(commit cf7823d; runs/review_fixes_rebuild.rst). Its flow already aimed at
1.111 ns. The ECO copied that database to build/eco/llc_bank and timed it
against the ECO's constraints, which are the frozen SDC at 1111 ps with the
setup uncertainty held at the limits' 34.5 ps (the SDC's own 3% would give
33.4 ps). Hold uncertainty stays at 8 ps, with 5% OCV on cells and nets.
Parasitics were extracted once and read for each corner. The run used
``make eco-views-llc_bank eco-timing-llc_bank`` at 4 threads, on commit
7cf0ba2 with the ECO scripts added, and took 1 minute 37 seconds from the
copy to the views. The round alone took 14 seconds.

Round 1
-------

A round repairs only what falls below the margins of the 870 MHz flow's
routed repair (5 ps of setup, 10 ps of hold), or breaks a slew, load or
fanout limit. Nothing did, so round 1 changed no cell. Its DEF is the start's
DEF byte for byte, and the GDS and the 900 MHz views were written from it.

The worst setup path is the one that the review fixes added. It runs from a
data macro's read data (rd_out[112], 240 ps after the macro's clock) through
the syndrome's XOR tree and the OR of the eight words' double-error flags into
u_control.s4_victim_error. The next endpoints are in the request state and
the memory flit, with 24 ps more::

  u_control.s4_victim_error$_DFF_P_/D           1270.91 1249.42   21.48 (MET)
  u_control.request_state[2][1]$_SDFFE_PP0P_/D  1271.68 1225.85   45.84 (MET)
  u_control.mem_flit[15]$_DFF_P_/D              1281.15 1225.80   55.35 (MET)

The worst hold endpoints are scan inputs (SI) of flops in the control block,
at 14.1 ps and above, at the fast corner.

Slack in ps at 1.111 ns from the round's extraction. After the round it is the
same, because the layout did not change.

======  ======  =========  ========  =========  ========
Mode    Corner  Setup,     Hold,     Setup,     Hold,
                before     before    after      after
======  ======  =========  ========  =========  ========
func    slow    +21.5      +35.3     +21.5      +35.3
func    fast    +211.9     +14.1     +211.9     +14.1
shift   slow    +7,405.7   +35.3     +7,405.7   +35.3
shift   fast    +7,557.6   +14.1     +7,557.6   +14.1
======  ======  =========  ========  =========  ========

==============================================  ==========================
Figure                                          Round 1
==============================================  ==========================
Cells added, removed, resized, moved            0, 0, 0, 0
Share of the 36,406 cells (fill aside)          0.00% (limit 4%)
SLVT share                                      1.5% (511 of 33,689)
Router markers                                  0
Macros, grid, pins, die, clock tree             unchanged
(``scripts/eco_count.py``)
==============================================  ==========================

Test of the repair path
-----------------------

The repair path of the round was tested on a scratch copy, with a setup
margin of 40 ps that no limit asks for. repair_timing swapped the Vt of 30
cells on the s4_victim_error path (6 of them to SLVT), which took that
endpoint from +21.5 to +42.1 ps. The 99 nets on those cells were routed
again in 3 seconds with no marker left, and the count script read 30 resized
cells (0.08%) with the clock tree, macros and grid unchanged. That layout is
not the ECO's.

Sign-off
--------

``signoff run signoff/llc_bank_eco.toml -j 4`` took 62 minutes and ended
SIGNOFF FAIL, with 25 checks passed. Slack, electrical, clocks, sdc, power,
ir, drc, lvs, routing, equivalence and the bench passed at 1.111 ns. The
failing checks follow, none of them because of timing:

=====================  ======================================================
Check                  Cause
=====================  ======================================================
slack (passed)         setup +28.8 ps (slow), hold +10.9 ps (fast); TT
                       +178.0 / +19.7 ps
power, ir (passed)     52.0 mW at 1.111 ns (51.0 mW at 1.149 ns); drop
                       0.66% against the bank's 1%
frozen                 the run read the start as an .odb, whose schema the
                       sign-off's reader does not know. The configuration
                       now names the start's DEF, but that DEF equals the
                       ECO's, and the check stops with "frozen.start is the
                       final layout itself"
goals                  eco_changed_pct needs the figures of frozen; period_ns
                       is 1.111
design, macros         the bench and SRAM models under edit in the working
                       tree at the time (a bind into fakeram_256x128 and
                       fakeram_256x64, and a model that reads the bench's
                       package)
record                 runs/signoff.csv has no rows for llc_bank_eco yet
=====================  ======================================================

Because the ECO changes nothing, frozen and the share goal can't pass on this
layout. ``make eco-count`` compares the two DEFs and stands in for both.

The bank was then run again whole at commit a1e906a, on the ECO layout
remade from the flow of commit 9efee14 (unchanged for the bank), with the
frozen start given as the start's DEF, the two tool rows of signoff/pending
and ``--record`` (runs/signoff_llc_bank_eco.txt). It took 69 minutes at
4 threads beside other runs and ended SIGNOFF OPEN with 27 checks passed,
open only on frozen and the share goal:

======================  ====================================================
Figure                  llc_bank_eco at a1e906a
======================  ====================================================
setup, hold             +28.8 ps (slow), +10.9 ps (fast) at 1.111 ns
power                   52.0 mW on the workload at 1.111 ns
design, macros, bench   passed, with the bench of commit 327b980
drc, lvs                passed
frozen                  open (tool): the ECO's DEF is the start's
goals                   die area and period_ns 1.111 passed; the share is
                        open (tool) for want of frozen's figures
record                  16 figures written to runs/signoff.csv
======================  ====================================================

The top's ECO was timed alone (``--only timing``), because its whole run
would not have ended in the session beside the 870 MHz sign-off of the top.

