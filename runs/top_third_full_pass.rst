Top third full pass
===================

The second full pass ended its sign-off with slew over the 320 ps limit at
two pins, and with two entries missing from the crossing list. The crossing
list was completed at commit 2157e40. This pass fixed the slew in the flow,
rebuilt the top from its floorplan to GDS on the routed bank of the second
pass at commit 77284d3 (``make views``, 4 threads, against 1.111 ns), and
ran the top's whole sign-off to its end at commit 3e85838, whose flow inputs
are those of 77284d3. The RTL is that of the freeze, before the review fixes
(see review_fixes_rebuild.rst).

Causes and fixes
----------------

**Slew at u_config.budget[20]/SI.** The scan hop from g_port[0].write_base[6]
in the band (y about 500 um) to u_config in the south strip (y about 86 um)
crossed u_bank0 and u_bank3 on one strong buffer, which the flow places on
the north edge of the bank and holds against repair. The 414 um of wire
after it gave 355 ps at the far pin in sign-off, where the flow's repair,
working on its own estimates, had read it under the limit. Nets that cross
two stacked banks now get a second BUFx12f in the 10 um channel between
them (two such nets in this layout, 407 crossing nets in all).

**Slew at a repair buffer.** rebuffer7644/A read 325.6 ps. The route stage
now runs the design repair with a 15% slew margin before the timing repair,
and again after hold repair, so that nets end well inside the limit on the
flow's own parasitics.

Results
-------

Timing against 1.111 ns, slack in ps (TNS 0 unless given after a slash).
Figures before routing are estimates.

==========================  =============  ==========  ===========  ==========
Stage                       Setup, slow    Hold, slow  Setup, fast  Hold, fast
==========================  =============  ==========  ===========  ==========
Placed, ideal clocks        +142.2         -40.8       not read     not read
Tree repaired               +2.8           +33.5       +281.4       +13.9
Global route                -10.3 / -17.0  +13.4       +275.0       +0.7
Global route repaired       +53.6          +32.8       +297.8       +14.3
Final, extracted            +63.0          +37.3       +304.2       +14.6
==========================  =============  ==========  ===========  ==========

Router markers were 0, global overflow 26 tracks before repair and 70 after,
and 5.6% of the cells are SLVT.

Sign-off
--------

The whole run (``signoff run signoff/ordesa_llc.toml -j 8 --record``) took
1 hour 53 minutes and ended in SIGNOFF FAIL with 27 checks passed and two
failed. Slack was met in both modes at every corner at 1.149 ns: setup
+104.7 ps (func, slow, req_wstrb[45] into port 5's queue) and hold +13.7 ps
(fast). Electrical passed, with the worst slew 301.9 ps against 320 ps, so
the slew row left the open items. LVS, equivalence, the RTL check, the
bench, coverage, mutants, gatesim, crossings (8 of 8), the grid, routing,
power (80.5 mW on the workload) and static IR drop (1.42% on VDD and 1.42%
on VSS, against 2%) passed.

* drc, on two M4 rules: 5,242 markers of M4.W.3 and 30 of M4.S.2. Every one
  lies inside a memory macro of a bank. The banks' GDS holds their memory
  macros as empty cells, and the top's deck draws the LEF pins only of the
  memory macros placed at the top, so the via pads that land on the banks'
  macro pins stand alone. The bank's own sign-off draws those pins and
  passes. Both rules stand in signoff/pending as a limit of the sign-off
  command, and ``make nested-markers`` checks that every such marker lies
  inside a bank's memory macro (it passes on this run, 5,272 of 5,272).
* levels: no whole run of the bank had judged the bank's GDS of this build.
  The bank had been rebuilt from a clean build for this pass, and its own
  whole run was not repeated before the top's. The bank of the current RTL
  is run whole before the top.

The report's lines and figures are in runs/signoff_ordesa_llc_3e85838.txt.
The whole run of the current layouts is in review_fixes_rebuild.rst.

Not checked
-----------

The deck ran on 403 of the top's 2,014 windows of 10 um, as the command
draws them. This run times the banks by their Liberty views; flat timing of
this layout was not run, and the flat timing of the current layouts is in
runs/flat_timing.txt.
