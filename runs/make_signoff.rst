make signoff from a clean checkout
==================================

``make signoff`` was run once as one command on a clean clone of commit
d486e71, with an empty build folder and an empty HOME, at SIGNOFF_JOBS = 8
on the 15-core machine, which other runs shared for most of the time. It
started by ``make views``, which synthesized and laid out both levels to GDS
with their views in 12 minutes, and then ran the sign-off runs in
one lane and the project's own checks in a second. It took 3 hours 4 minutes (11,032 s) in all.
The ECO steps and the hand-off steps of the 900 MHz revision came in later
commits and were not part of this run.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Time (s)
     - Result
   * - signoff-llc_bank
     - 3,115
     - SIGNOFF PASS llc_bank: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels
   * - signoff-ordesa_llc
     - 7,133
     - SIGNOFF FAIL ordesa_llc: 27 passed; failed: record; open: drc (two tool rows); not applicable: lock, frozen, antenna, rebuilt, faults
   * - ir-split
     - 0
     - passed: VDD 0.649% + 1.316% = 1.965% and VSS 0.514% + 1.414% =
       1.928%, against 3% per rail
   * - nested-markers
     - 8
     - passed: all 5,181 markers (M4.W.3 5,145, M4.S.2 36) lie inside a
       bank's memory macro
   * - handoff
     - 45
     - passed: the 870 MHz set in build/handoff/870, its manifest naming
       commit d486e71, the bank's PASS and the top's FAIL
   * - power-sources-current
     - 4
     - passed: the committed feed points match the top's floorplan
   * - scan-shift-llc_bank, scan-shift-ordesa_llc
     - 3, 7
     - passed: 4 chains of 2,023 flops in the bank, and all 21 chains of
       the top with its four banks, each shifted through
   * - scan-shift-bad
     - 22
     - passed: a missing report, a dropped flop and two swapped SI pins
       each failed the shift check
   * - xcheck, xcheck-bad
     - 0, 1
     - passed: no control output unknown after both resets, and each run
       with one reset left out failed
   * - flat-timing
     - 3,524
     - passed: no negative slack in either mode at either corner (below)
   * - flat-timing-bad-input
     - 109
     - passed: a SPEF of the wrong block, a netlist cut in half and a bank
       SPEF with six nets cut out each failed
   * - targets, targets-ordesa_llc
     - 7, 6
     - passed: 9 of 9 target checks of the placed bank, the IR split of
       the limits, the top's targets, and the bad inputs of the target,
       IR split, nested marker and ECO count checks
   * - cell-growth, cell-growth-bad-input
     - 59, 2
     - passed: bank 25,477 to 33,689 cells, top 17,278 to 44,258
   * - handoff-bad-input
     - 6
     - passed: a missing file and unreadable reports each failed

Flat timing
-----------

Both layouts read together at 1.149 ns, each bank through its own SPEF, in
ps::

  Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS  Unannotated  Driver-only
  func   slow         62.3        0.0       35.2        0.0            0         1774
  func   fast        326.4        0.0       14.1        0.0            0         1774
  shift  slow       7014.1        0.0       35.2        0.0            0         1774
  shift  fast       7361.9        0.0       14.1        0.0            0         1774

The banks' registers sit +0.3, +0.2, -0.8 and -2.0 ps from the top's at the
slow corner, and -5.3, -3.3, +1.3 and -1.6 ps at the fast corner
(runs/clock_balance.rst).

Bank
----

The bank's run passed every check: setup +66.8 ps and hold +10.9 ps at
1.149 ns, port skew 10.4 ps, clock skew 29.4 ps and latency 227.2 ps, IR
drop 0.65% (4.5 mV), power 51.0 mW, and 30 of 30 mutants caught with 18 of
20 in control logic. Its drc passed with the memories as empty cells, as
before the attempt of runs/memory_pins_in_bank_gds.rst.

Top
---

The top's run passed 27 checks: setup +66.5 ps and hold +13.9 ps at
1.149 ns (worst at the fast corner), port skew 22.9 ps, clock skew 62.8 ps,
worst slew 313.3 ps against 320 ps, static IR drop 1.32% on VDD and 1.41% on
VSS, power 284.9 mW with each bank at its own run's figure, mutants 28 of
30 and 19 of 20, LVS, equivalence, crossings, levels and the outline goal.
Two items did not pass::

  OPEN  drc          3 of 5 items passed, 6754 s
          fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool row]
          fail rule/M4.W.3: 5145 of 'M4 vertical width may not be an even integer multiple ...' [open: tool row]
  FAIL  record       18 of 19 items passed, 0 s
          fail cell_area_um2: 5439.8, recorded as 5249.1 (within 105)
  SIGNOFF FAIL ordesa_llc (not signed off): 27 passed; failed: record; open: drc

The drc markers are the tool rows of signoff/pending: every one lies inside
a bank's memory macro, whose pins the command does not draw in the bank's
GDS (runs/memory_pins_in_bank_gds.rst). The record failed because the new
clock stage of commit 9efee14 left the top with 1,758 more cells than the
layout whose figures were recorded. After the run, ``signoff run
signoff/ordesa_llc.toml --only placement --record`` on the same build
renewed the figure (5,439.77 um2), and runs/signoff.csv holds it. A run of
``--only placement,record`` on the same build then passed record (4 of 4
figures within their tolerance)::

  PASS  placement    4 of 4 items passed, 202 s
  PASS  record       4 of 4 items passed, 0 s

Not run here
------------

The ECO of either level, its sign-off and flat timing of the 900 MHz
revision (runs/eco_llc_bank.rst), and the hand-off sets, which the lanes of
later commits add. ``make model`` is outside ``make signoff``.
