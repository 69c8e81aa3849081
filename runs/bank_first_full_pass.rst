Bank first full pass
====================

The placed bank of the trial placement was taken through the clock tree,
routing on M2 to M6, fill, GDS and its routed views, and then through its
first whole sign-off run. The flow closes at 1.111 ns (900 MHz) at the slow
corner, and sign-off judges the bank at 1.149 ns (870 MHz). Commands, at
4 threads for the layout and 8 jobs for sign-off::

   make final-llc_bank views-llc_bank
   signoff run signoff/llc_bank.toml -j 8 --out build/signoff-bank-full

The routed views stand in build/flow/llc_bank/routed/ (llc_bank.lef and
llc_bank_slow.lib, llc_bank_typical.lib, llc_bank_fast.lib), because the
placed abstract keeps the same file names in build/flow/llc_bank/.

Flow
----

The clock tree is built on the registers alone, with the nine SRAM clock
pins taken off the clock net first. Each SRAM then hangs, through an LVT
BUFx4 of its own, on the leaf net of the nearest register of the ungated
clock. Every switching port that met logic or a register directly got a
BUFx2 (309 ports), kept out of later repairs. After the tree, the SDC is
read again with the tree built, so that the port delays count from the
registers' mean clock arrival. Setup and hold are repaired together at the
slow and fast corners, hold with a 15 ps margin for the step to flat timing
at the top and to extraction.

Timing at each stage, slow corner (SS) and fast corner (FF), against
1.111 ns. Figures before routing are estimates on placement or global
routes, those after it come from extraction:

=====================  =========  =========  =========  =========
Stage                  Setup SS   Hold SS    Setup FF   Hold FF
=====================  =========  =========  =========  =========
tree, before repair    -4.0       -36.5      not read   not read
tree, repaired         +16.1      +22.9      +219.8     +15.0
global route           -43.8      -0.9       not read   not read
global route repaired  +27.0      +33.7      +220.8     +15.1
routed, extracted      +37.7      +30.1      +226.6     +12.4
=====================  =========  =========  =========  =========

Setup TNS is 0 at every repaired stage. The tree has 467 buffers and a
latency of 237 to 258 ps at placement, with 20.5 ps of skew of its own
(63.5 ps between registers over both corners with derates). Hold took 4,272
buffers after the tree and 1,071 at global route, most of them on the scan
paths from one flop's QN to the next one's SI and on the inputs, whose
minimum delay is 0.

Global routing ended with no edge short of tracks, and 4 gcell edges over
the adjusted capacity by one track each (all with free tracks). The
detailed router left 2 spacing markers on M4. The layout has 32,019 cells
without taps and fillers (1.9% SLVT) on a die of 117.83 x 177.39 um, and
the placed area is 59.6% of the core. Each step is short: clock tree 28 s,
routing with its repair 40 s, fill and checks 7 s, GDS 17 s and the three
views 28 s.

Sign-off
--------

The whole run took 34 minutes and ended::

   SIGNOFF FAIL llc_bank (not signed off): 23 passed; failed: gatesim, routing, ir, clocks, record; open: mutants

The timing figures, at 1.149 ns with extracted parasitics:

=========  ==========  =========
Corner     Setup (ps)  Hold (ps)
=========  ==========  =========
SS         +81.0       +32.0
TT         +210.6      +19.8
FF         +244.6      +8.3
=========  ==========  =========

Clock latency is 243 ps at SS, clock skew 38 ps and port skew 16 ps.
Power is 50.7 mW (44.0 mW of it in the macros). Slack, electrical,
equivalence, RTL, LVS, DRC (0 markers beyond the 27,452 that stock blocks
also have), placement, grid, crossings and power pass. The misses:

* routing: 2 M4 spacing markers, one under the lowest pin (rd_out[0]) of
  each upper data macro. The stacked data macros abut, and that pin lies
  48 nm above the lower macro's full M4 obstruction, where the wide-metal
  rule wants 72 nm. Neither the router nor its repair can move either
  shape, so the floorplan needs a gap of a row between the stacked macros.
* ir: 2.32% on VDD and 1.60% on VSS against the bank's 1%, worst at the
  tag macros on the spine, with the bank fed at the 363 crossings of the
  top's M7 straps with its M6 pins (u_bank0's place in the top).
* gatesim: every random-start run stops in its first cycle on the response
  crossbar's latency assertion, on the synthesized netlist as on the final
  one. The all-ones start passes.
* clocks: one register clock pin reached 60.9 ps of slew at TT (limit 60),
  on the leaf that also drove an SRAM clock pin.
* record: runs/signoff.csv has no row for the bank yet.
* mutants stays open, as listed before this run.

Cause and fix
-------------

A first attempt of the whole run showed three faults of the flow, fixed
before the run above. Two SRAMs had been hung on a leaf behind a clock gate,
because the nearest register was a gated one: equivalence failed on their
clock pins, and the workload on the final netlist ended with a wrong
rsp_error, which stopped power and IR. The SRAMs now take only registers of
their own, ungated clock net. Seven ports met logic with no buffer (three
inputs on AND gates, and the four scan outputs, whose last flop also feeds
logic). Every such port now gets a buffer. wb_done_error is not read by the
bank, by design, and is listed under [[allow]] with its reason.

After the run, the SRAM clock pins were given a buffer each, which took
the worst register clock slew at TT to 43.7 ps (read on the extracted
layout in a session of its own). The layout in build/flow/llc_bank is that
version, and its figures are in the stage table above. Only equivalence,
electrical, slack, routing and clocks were run again on it
(build/signoff-bank-full/recheck). Equivalence, electrical and slack pass,
with setup and hold at the register checks of +81.4 and +32.1 ps at SS,
+202.0 and +23.5 ps at TT and +245.3 and +12.2 ps at FF, and routing keeps
its 2 markers. The clocks check passes (10 of 10), so the clock slew is
not in signoff/pending. The other misses above stand for this layout too,
since it changes only the SRAM clock buffers.

Not checked
-----------

The SRAM views are typical only, so every path through them, the power and
the IR figures are estimates. The bank's own Liberty views were not held to
flat timing at the top, which has not been run on them yet. ASAP7 has no
antenna rules, so the antenna step found nothing to repair.
