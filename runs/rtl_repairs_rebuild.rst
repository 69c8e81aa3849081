Rebuild after the RTL repairs
=============================

Six faults were found against the interface specification in the RTL of
commit 6a5de55, and repaired at commits 7d243c6 and d58c22e (README, section
RTL freeze). Both levels were synthesized and laid out again, judged by the
whole sign-off of both revisions, and released. This record gives the runs
in order, what failed in each and what followed.

Synthesis and outline
---------------------

The repaired bank synthesized at 1.111 ns to 25,740 instances (25,731 cells
and 9 macros) against 25,486, with 8,112 registers. The first version of
the dirty-count repair put the merge's SEC-DED decode in front of the
pending-way compare and the victim's dirty flag, and synthesis grew the bank
to 26,501 cells for it. The repair was rewritten at d58c22e to take a
refused write back from a registered flag, which gave 25,740.

=====================  ===================  =====================
Bank synthesis         6a5de55              d58c22e
=====================  ===================  =====================
Cells and macros       25,486               25,740
Registers              8,092                8,112
Area (um2)             10,792.0             10,822.8
Slack at 1.111 ns      0 ps                 +2 ps (estimate)
=====================  ===================  =====================

At 53% the bank's floorplan would have taken a core 118.098 um wide and a
die of 21,397 um2, over the specification's 21,300 um2, and the top's box
would have grown by three bank widths past its 201,300 um2. The core width
is kept at its RTL-freeze value of 117.504 um (commit e640e5f), and the
repaired netlist starts at 53.1% in it (10,976.4 of 20,653.7 um2), 57.0%
placed and 59.9% routed. The top's outline is unchanged.

First whole sign-off (make signoff of 556131e)
-----------------------------------------------

``make signoff`` ran on commit 556131e in the working build, with the bench
as it stood before the new cases. It took 91 minutes at SIGNOFF_JOBS = 6.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Verdict and cause
   * - llc_bank
     - SIGNOFF FAIL, 29 passed, failed: faults. The planted fault
       victim_with_pending_write no longer applied to the repaired
       bank_control ("1 out of 1 hunk FAILED").
   * - llc_bank_eco
     - SIGNOFF OPEN, 28 passed, open: frozen, goals (tool rows)
   * - ordesa_llc
     - SIGNOFF FAIL, 26 passed, failed: electrical, levels, record, open:
       drc (tool rows). Levels read the bank's FAIL. Record: setup slack,
       cell area and excepted endpoints had moved.
   * - ordesa_llc_eco
     - SIGNOFF FAIL, 25 passed, failed: electrical, record, open: frozen,
       drc, levels, goals (tool rows)

Every project check passed, the 900 MHz ECO changed no cell at either
level, and the crossings check passed at the top without the crossing entry
of scheme other from mem_rst_n. The electrical failure was the same in both
revisions and both modes::

  FAIL  electrical   11 of 13 items passed, 1695 s
          fail slew/func/SS: 2 pins over; worst rebuffer9991/A 0.3315 ns (at most 0.32), rebuffer6573/A 0.3281 ns (at most 0.32)

Both pins are far loads of nets held across u_bank3 on one BUFx12f, about
200 um each (net2560: 197 um of M7 and 17 um of M6). The layout's own
extraction gave 197 ps at rebuffer9991/A, so the flow's repairs saw nothing
to fix, and the held crossings are kept out of their reach. The sign-off's
parasitics were read into the layout tool to try stronger drivers on the
same wires:

=====================  =================  =================
Crossing driver        rebuffer9991/A     rebuffer6573/A
=====================  =================  =================
BUFx12f (as built)     331.5 ps           328.1 ps
BUFx16f                321.4 ps           318.3 ps
BUFx24                 312.7 ps           309.9 ps
=====================  =================  =================

Fixes that followed:

* The fault patch was written again against the repaired code (aabf044).
  With it applied, four bench runs fail, among them collisions on
  "victim_with_pending_write: 0 AWs for line 02141f00, expected 1".
* Every held crossing of the top takes BUFx24 at placement, clock and route
  (0832acb). The rebuilt top passed the electrical check alone, worst slew
  304.2 ps at rebuffer7492/A. The route stage's setup slack at 1.111 ns went
  from +61.2 to +34.1 ps.
* ``make signoff`` passes SIGNOFF_ARGS to the four whole runs (610c1d1), so
  that the moved figures can be recorded in the same run.

The mutants check also showed that the new cases ran on bank 0 only, while
the top's mutants fall in one bank instance: survivors 107 and 109 were in
u_bank1 (runs/mutant_survivors.rst). Two cases were extended to every bank.

Second whole sign-off (make signoff of 610c1d1)
-----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
610c1d1, with an empty build folder and an empty HOME, at SIGNOFF_JOBS = 7.
``make views`` rebuilt both levels in about 6 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Time (s)
     - Result
   * - signoff-llc_bank
     - 1,898
     - SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, record (figures written)
   * - signoff-ordesa_llc
     - 1,413
     - killed by the kernel's out-of-memory handler after grid (1,262 s),
       when the bank's release runs were started beside it; no verdict.
       Run again alone (below)
   * - eco-signoff-llc_bank
     - 1,373
     - SIGNOFF OPEN llc_bank_eco: 27 passed; open: frozen, goals
   * - eco-signoff-ordesa_llc
     - 4,266
     - SIGNOFF OPEN ordesa_llc_eco: 26 passed; open: frozen, drc, levels,
       goals
   * - ir-split, nested-markers
     - 0, 8
     - failed for want of the top's report; run again after the top (below)
   * - handoff, handoff-eco
     - 38, 24
     - passed; the 870 MHz set was written again after the top's run
   * - every other project check
     - 
     - passed: scan shift of every chain and its bad inputs, the
       four-state reset check and its bad input, flat timing of both
       revisions and its bad inputs, the target checks of both levels, the
       cell growth count, the ECO count (0 of 36,845 and 0 of 51,343 cells
       changed) and the supply feed points

The ECO rounds again found every path within their margins at 1.111 ns and
changed no cell, so the two revisions share their layouts. Flat timing, in
ps:

==================  ================  ================
Flat timing         870 MHz           900 MHz
==================  ================  ================
func setup (SS)     +58.1             +20.1
func hold (FF)      +9.7              +9.7
shift hold (FF)     +9.7              +9.7
==================  ================  ================

The machine had no swap when the top's run was killed. A 16 GB swap file
was added by hand, outside the project.

The top's 870 MHz whole run was made again alone on the same build,
``make signoff-ordesa_llc SIGNOFF_ARGS=--record``, followed by the steps that
read its report:

* SIGNOFF OPEN ordesa_llc: 28 passed, open: drc (tool rows); setup
  +70.7 ps, hold +13.9 ps, power 284.6 mW. The electrical check passed in
  both modes.
* ir-split passed: VDD 0.649% + 1.321% = 1.969% and VSS 0.514% + 1.420% =
  1.934%, against 3% per rail.
* nested-markers passed: all 5,396 markers (M4.W.3 5,346, M4.S.2 50) lie
  inside a bank's memory macro.
* handoff wrote the 870 MHz set again, its manifest naming 610c1d1.

The IR split of the 900 MHz revision, run by hand on the ECO reports, gives
VDD 0.664% + 1.356% = 2.021% and VSS 0.526% + 1.458% = 1.984%.

Excerpts of the whole runs are in runs/signoff_llc_bank_610c1d1.txt,
runs/signoff_llc_bank_eco_610c1d1.txt, runs/signoff_ordesa_llc_610c1d1.txt
and runs/signoff_ordesa_llc_eco_610c1d1.txt.

Release runs
------------

The ``signoff run --release`` runs were made on the same build, from clones
beside the lock with an empty HOME, each at a commit whose runs/signoff.csv
held the figures of the level it judged: the bank's two at 543f8d5, the
top's 900 MHz run at 63bc281 and its 870 MHz run at e36df25. These commits
differ from 610c1d1 only in runs/, doc/, the bench and tests/cases. The
bank's release runs started while the top's whole run was still going,
which is what ran the machine out of memory.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Level
     - Time (s)
     - Release verdict
   * - llc_bank
     - 2,793
     - SIGNOFF PASS, 30 passed, the lock and record included. Mutants 30 of
       30 and 19 of 20, survivor 95 only; the four planted faults caught
   * - llc_bank_eco
     - 2,477
     - SIGNOFF FAIL, 28 passed, failed only on its tool rows (frozen,
       goals); record passed
   * - ordesa_llc
     - 3470
     - SIGNOFF FAIL, 29 passed, failed only on its drc tool rows (5,346
       M4.W.3 and 50 M4.S.2 markers, every one inside a bank's memory
       macro); levels, record, electrical and power passed
   * - ordesa_llc_eco
     - 3,740
     - SIGNOFF FAIL, 27 passed, failed only on its tool rows (frozen, drc,
       goals) and on levels, which reads the bank's OPEN 900 MHz run;
       record and power passed, mutants 28 of 30 and 19 of 20

Every tool row was run again in these runs and failed as before on
signoff 1.6d. Excerpts are in runs/release_llc_bank_1_1.txt,
runs/release_llc_bank_eco_1_1.txt, runs/release_ordesa_llc_1_1.txt and
runs/release_ordesa_llc_eco_1_1.txt. CI passed on commit 9f13f6d, 10 of 10
steps in 636 s, beside the top's release run.
