Rebuild after the review fixes
==============================

The second review of the plan (design review rows RV-1 to RV-6) changed the
bank's RTL after freeze: the victim buffer checks all eight words of a victim
as it loads them, a dirty way with a bad tag parity bit is kept and answered
with rsp_error, and a way with a pending write can be a victim. Both levels
were rebuilt from synthesis to GDS and their hand-off views at commit
6a5de55 (RTL) and cf7823d (feed points), with ``make final-llc_bank
views-llc_bank final-ordesa_llc views-ordesa_llc``, against 1.111 ns. The
bank took about 6 minutes and the top about 12. The top's RTL did not change.

What moved
----------

The eight word checks add 1,583 cells to the bank (25,486 synthesized, from
23,903). The floorplan sizes the bank's width from the synthesized area at
53% starting utilization, so the bank's core grew from 115.344 to
117.504 um wide, at the same height. The top's floorplan follows the bank's
LEF: its box is now 381.186 x 527.850 um (from 374.706), with the notch from
x 188.838 um, and the channels stay at 9.9 to 10.0 um. The top's M7 straps
now cross the banks' M6 pins at other points, so the supply feed points were
written again (``make power-sources-current`` passes).

The new paths start at the data macros' read data in the cycle after the
victim read and end at the register that holds the eight words' verdict. One
of them is now the bank's worst path, at +22.6 ps: 240 ps from the macro's
clock to rd_out[112], then the syndrome's XOR tree (two full-adder cells of
115 ps each) and the OR of the eight words' double-error flags, 931 ps of
logic in all. The bank's final slack fell from +38.9 ps to +22.6 ps. The next
path, into the request state, has +46.9 ps.

Results
-------

Slack in ps against 1.111 ns (TNS 0 unless given). Routed figures are after
extraction; hold at the fast corner.

=======================  ================  =================  ===============
Stage                    Bank setup, slow  Top setup, slow    Hold, fast
                                                              (bank / top)
=======================  ================  =================  ===============
Placed                   +54.8             -170.0 / -482.8    not read
Tree repaired            +37.9             +4.6               +15.0 / +13.5
Global route repaired    +18.9             +39.1              +15.0 / +15.0
Final, extracted         +22.6             +37.8              +14.1 / +15.2
=======================  ================  =================  ===============

=====================================  ===================  ===================
Figure                                 Bank                 Top
=====================================  ===================  ===================
Synthesized cells                      25,486               17,294
Cells after routing, without taps      33,689               42,500
and fill
SLVT share after routing               1.5%                 3.8%
Router markers                         0                    0
Global overflow after repair           13 tracks            80 tracks
Die                                    119.664 x 177.930    L in 381.186 x
                                       um                   527.850 um
Utilization                            53.0% synthesized,   63.9% with macros
                                       59.5% placed
=====================================  ===================  ===================

The floorplan, pin, layer, SLVT, utilization and scan-chain target checks of
both levels pass on these layouts (``make targets targets-ordesa_llc``), as do
the scan shift of all 21 chains, the four-state reset check and flat timing
in both modes at both corners, at 1.149 ns (runs/flat_timing.txt):

======  ======  ==========  =========
Mode    Corner  Setup WNS   Hold WNS
======  ======  ==========  =========
func    slow    +62.3       +35.2
func    fast    +327.6      +14.1
shift   slow    +7,109.7    +35.2
shift   fast    +7,402.4    +14.1
======  ======  ==========  =========

Read flat, the banks' registers now sit from 15.6 ps before to 30.0 ps after
the top's registers' mean clock arrival at the slow corner (u_bank3 and
u_bank0), against 13.9 ps before to 10.2 ps after in the second full pass.
The clock stage balances each bank's pin with whole buffers on the bank's
own view, and the flat offset of u_bank0 was not examined further, because
flat timing shows no negative slack.

Sign-off
--------

The bank's whole run at commit 2d98101 (``signoff run signoff/llc_bank.toml
-j 8 --record``, 29 minutes) ended in SIGNOFF PASS with 28 checks passed
(runs/signoff_llc_bank.txt). At 1.149 ns it met setup by +66.8 ps, on the
victim check from a data macro's rd_out[72], and hold by +10.9 ps. Static IR
drop was 0.65% on VDD and 0.51% on VSS against 1%, power 51.0 mW on the
workload, mutants 29 of 30 and 18 of 20 in control logic, and coverage 100%
of lines and branches. The four planted faults were caught.

The top's whole run at commit a5db708 (``signoff run
signoff/ordesa_llc.toml -j 10 --record``, 1 hour 52 minutes) ended in
SIGNOFF OPEN with 28 checks passed (runs/signoff_ordesa_llc.txt). Slack was
met in both modes at every corner: setup +71.7 ps (func, slow, req_addr[232]
into port 7's queue) and hold +15.0 ps (fast). Electrical passed with the
worst slew at 308.4 ps, and LVS, equivalence, crossings, mutants (28 of 30
and 19 of 20), the grid, routing, levels (on the bank's run above), power
(284.8 mW with each bank at its own 51.0 mW) and static IR drop (1.32% on
VDD and 1.41% on VSS against 2%; 1.96% and 1.93% with the bank's, against
3%) passed. drc stays open on 5,215 M4.W.3 and 36 M4.S.2 markers, every one
inside a bank's memory macro (``make nested-markers`` passes, 5,251 of
5,251), as in the third full pass (top_third_full_pass.rst); both rules
stand in signoff/pending.

The deck ran on 414 of the top's 2,067 windows and on the bank's own share
of its windows, as the command draws them.
