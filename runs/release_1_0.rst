Release 1.0: make signoff and the release runs
==============================================

The release 1.0 candidate is commit 5af1b66. ``make signoff`` was run once, as one
command, on a clean clone of that commit, with an empty build folder and an
empty HOME. It judged both levels of both revisions: the 870 MHz layouts and
the 900 MHz ECO, each with its whole sign-off, and every project check with
its bad-input step. It ran in three lanes at SIGNOFF_JOBS = 8 for the
870 MHz sign-offs and 6 for the ECO's, after ``make views`` had rebuilt both
levels to GDS in 9 minutes. The run started at 23:30 UTC and took
4 hours 30 minutes (16,217 s).

The layouts came out as those of commit d486e71 (runs/make_signoff.rst):
the same cell counts, wire length, slack, IR drop and power, the same 5,181
DRC markers inside the banks' memories, and pictures equal byte for byte to
the committed ones. The lock check compared the limits and passed at every
level.

The run's own verdict is ``failed``. Three of its steps run the sign-off
command and count only SIGNOFF PASS. Two of them, the top at 870 MHz and the
bank's ECO, end in SIGNOFF OPEN on their tool rows alone (below). The third,
the top's ECO, ends in SIGNOFF FAIL on its record, which is no tool row:

::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ordesa_llc_eco: run once with --record, and commit it
  SIGNOFF FAIL ordesa_llc_eco (not signed off): 26 passed; failed: record; open: frozen, drc, levels, goals; not applicable: antenna, rebuilt, faults

The top's ECO had never had a whole run before this one, so its figures had
never been recorded. The bank's ECO figures were recorded by its run of
commit a1e906a. This is the next work: record the top's ECO figures with
``--record`` from a run on this build, commit runs/signoff.csv, and run
``make signoff`` again. Every other step passed.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Step
     - Lane
     - Time (s)
     - Result
   * - views
     - before the lanes
     - 543
     - both levels synthesized, laid out and streamed to GDS, with views
       and pictures
   * - signoff-llc_bank
     - 870 MHz
     - 3,026
     - SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna,
       rebuilt, levels
   * - signoff-ordesa_llc
     - 870 MHz
     - 9,865
     - SIGNOFF OPEN ordesa_llc: 29 passed; open: drc (two tool rows); not
       applicable: frozen, antenna, rebuilt, faults
   * - ir-split
     - 870 MHz
     - 0
     - passed: VDD 0.649% + 1.316% = 1.965% and VSS 0.514% + 1.414% =
       1.928%, against 3% per rail
   * - nested-markers
     - 870 MHz
     - 10
     - passed: all 5,181 markers (M4.W.3 5,145, M4.S.2 36) lie inside a
       bank's memory macro
   * - handoff
     - 870 MHz
     - 66
     - passed: the 870 MHz set, its SDC at 1,149 ps (func) and 10 ns
       (shift) with 34.5 and 300 ps of setup uncertainty
   * - eco-views
     - ECO
     - 219
     - both levels' ECO rounds on copies of the routed databases, their
       GDS and views
   * - eco-signoff-llc_bank
     - ECO
     - 3,078
     - SIGNOFF OPEN llc_bank_eco: 28 passed; open: frozen, goals (tool
       rows); not applicable: antenna, rebuilt, levels, faults
   * - eco-signoff-ordesa_llc
     - ECO
     - 12,311
     - SIGNOFF FAIL ordesa_llc_eco: 26 passed; failed: record; open: frozen,
       drc, goals (tool rows), levels; not applicable: antenna, rebuilt,
       faults
   * - handoff-eco
     - ECO
     - 66
     - passed: the 900 MHz set, its SDC at 1,111 ps (func) and 10 ns (shift)
       with 34.5 and 300 ps of setup uncertainty
   * - power-sources-current
     - checks
     - 4
     - passed: the committed feed points match the top's floorplan
   * - scan-shift-llc_bank, scan-shift-ordesa_llc, scan-shift-bad
     - checks
     - 2, 5, 11
     - passed: 4 chains of 2,023 flops in the bank and all 21 chains of the
       top, each shifted through; a missing report, a dropped flop and two
       swapped SI pins each failed
   * - xcheck, xcheck-bad
     - checks
     - 0, 1
     - passed: no control output unknown after both resets, and each run
       with one reset left out failed
   * - flat-timing, flat-timing-bad-input
     - checks
     - 3,216, 102
     - passed at 1.149 ns (below); a wrong SPEF, a cut netlist and a SPEF
       with six nets cut out each failed
   * - targets, targets-ordesa_llc
     - checks
     - 12, 6
     - passed: 9 target checks of the placed bank, 18 of the top, the IR
       split of the limits, and the bad inputs of the target, IR split,
       nested marker and ECO count checks
   * - cell-growth, cell-growth-bad-input
     - checks
     - 49, 2
     - passed: bank 25,477 to 33,689 cells, top 17,278 to 44,258, without
       taps and fill
   * - handoff-bad-input
     - checks
     - 8
     - passed: a missing file, a file left out of the list, unreadable
       reports, the 870 MHz SDC in a 900 MHz set and an SDC without
       core_clk each failed
   * - eco-count
     - checks
     - 129
     - passed: 0 cells added, removed, resized or moved, of 36,406 in the
       bank and 53,437 at the top (0.00%), with macros, outline, pins, grid
       and clock tree unchanged
   * - flat-timing-eco
     - checks
     - 3,534
     - passed at 1.111 ns (below)

Flat timing
-----------

Both layouts read together, each bank through its own SPEF, in ps::

  Revision  Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS
  870 MHz   func   slow         62.3        0.0       35.2        0.0
  870 MHz   func   fast        326.4        0.0       14.1        0.0
  870 MHz   shift  slow       7014.1        0.0       35.2        0.0
  870 MHz   shift  fast       7361.9        0.0       14.1        0.0
  900 MHz   func   slow         24.3        0.0       35.2        0.0
  900 MHz   func   fast        288.4        0.0       14.1        0.0
  900 MHz   shift  slow       7014.1        0.0       35.2        0.0
  900 MHz   shift  fast       7361.9        0.0       14.1        0.0

Every net had parasitics, and 1,774 nets have a driver alone in both
revisions.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - llc_bank
     - ordesa_llc
     - llc_bank_eco
     - ordesa_llc_eco
   * - period
     - 1.149 ns
     - 1.149 ns
     - 1.111 ns
     - 1.111 ns
   * - setup slack
     - +66.8 ps
     - +66.5 ps
     - +28.8 ps
     - +28.5 ps
   * - hold slack
     - +10.9 ps
     - +13.9 ps
     - +10.9 ps
     - +13.9 ps
   * - static IR drop
     - 0.65%
     - 1.41%
     - 0.66%
     - 1.45%
   * - power on the workload
     - 51.0 mW
     - 284.9 mW
     - 52.0 mW
     - 290.6 mW
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - record
     - 18 of 18 within 2%
     - 19 of 19 within 2%
     - 18 of 18 within 2%
     - failed: no row

The top's record passed on its cell area (5,439.8 um2), which the run of
commit d486e71 had failed before the figure was renewed from the same
layout.

The IR split of the 900 MHz revision is not a step of ``make signoff``.
Run by hand on the run's two ECO reports after it ended, the project's IR
split check gives VDD 0.664% + 1.351% = 2.016% and VSS 0.526% + 1.452% =
1.978%, within 3% per rail.

Apart from the top's ECO record, the four configurations stay open only on
the tool rows of signoff/pending:

* ordesa_llc and ordesa_llc_eco, drc: 5,145 M4.W.3 and 36 M4.S.2 markers,
  every one inside a bank's memory macro, whose pins the command does not
  draw in the bank's GDS. ``make nested-markers`` stands in.
* llc_bank_eco and ordesa_llc_eco, frozen: the ECO changed no cell, so the
  ECO's DEF equals the start's and the command stops with "frozen.start is
  the final layout itself". ``make eco-count`` stands in.
* llc_bank_eco and ordesa_llc_eco, goals: the ECO share takes its counts
  from the frozen check, so it has no figure. ``make eco-count`` stands in.
* ordesa_llc_eco, levels: open, because the bank's ECO run says OPEN.

The reasons of the two ordesa_llc_eco tool rows give 51,679 top cells, the
count of a layout before the clock stage of commit 9efee14. The release's
layout has 53,437, as eco-count gives above. The rows' keys and their
cause are right, and the text is left as released.

Hand-off sets
-------------

Both sets were written by the run, each with 22 files and a manifest that
names commit 5af1b66 with a clean working tree. The manifests' verdict and
clock lines::

  870 MHz  llc_bank    Sign-off: PASS   func core_clk 1149 ps, 34.5 ps   shift 10000 ps, 300 ps
  870 MHz  ordesa_llc  Sign-off: OPEN   func core_clk 1149 ps, 34.5 ps   shift 10000 ps, 300 ps
  900 MHz  llc_bank    Sign-off: OPEN   func core_clk 1111 ps, 34.5 ps   shift 10000 ps, 300 ps
  900 MHz  ordesa_llc  Sign-off: FAIL   func core_clk 1111 ps, 34.5 ps   shift 10000 ps, 300 ps

Release runs
------------

``signoff run --release`` was run on the build of this run, from the clean
clone of the release commit with the lock compared, each with its own
--out. Three of them ran beside the last hours of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Level
     - Time (s)
     - Verdict and the items that fail at the release bars
   * - llc_bank
     - 5,337
     - SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna,
       rebuilt, levels. The planted faults, mutants and deck ran as in the
       ordinary run, and nothing failed.
   * - ordesa_llc
     - 11,078
     - SIGNOFF FAIL ordesa_llc: 29 passed; failed: drc; not applicable:
       frozen, antenna, rebuilt, faults. drc fails only on its two tool
       rows, the same 5,145 M4.W.3 and 36 M4.S.2 markers inside the banks'
       memories, which a release does not allow to stay open. Every other
       check passed, record included.
   * - llc_bank_eco
     - 3,389
     - SIGNOFF FAIL llc_bank_eco: 28 passed; failed: frozen, goals; not
       applicable: antenna, rebuilt, levels, faults. The two failures are
       its tool rows, which the release bars do not allow to stay open
       (frozen and eco_changed_pct both end in ERROR). Every other check
       passed, record included.
   * - ordesa_llc_eco
     - not finished
     - Started at 02:08 UTC and stopped at 03:05 UTC, after 11 checks had
       passed, lock among them, and frozen had ended in ERROR on its tool
       row. Four top-level
       runs side by side had filled the 48 GB of memory and 18 GB of swap,
       and it was stopped to let the ``make signoff`` run end.

Machine
-------

The three lanes alone peaked at 42 GB of memory, with two top-level runs,
a bank's release run and flat timing side by side. When the two top-level
release runs joined them, memory reached 47.9 GB and a swap file took up to
18 GB, which slowed every run: the 870 MHz top's whole run took 9,865 s,
against 7,133 s in the run of commit d486e71.

The top's 900 MHz figures and release run
-----------------------------------------

After the run above, on the same build and from the clean clone of
5af1b66, two whole runs of ``signoff/ordesa_llc_eco.toml`` went side by
side, alone on the machine (peak 40 GB of memory, no swap):

* ``--record`` (-j 8), 6,851 s: SIGNOFF OPEN ordesa_llc_eco, 26 passed;
  open: frozen, drc, levels, goals; record not compared ("17 figures were
  written to runs/signoff.csv"). The figures: setup +28.5 ps and hold
  +13.9 ps at 1.111 ns, 290.6 mW, wire length 808,648 um, the rest as at
  870 MHz. Committed as d83d9ee.
* ``--release`` (-j 6), 8,651 s: SIGNOFF FAIL ordesa_llc_eco, 27 passed;
  failed: frozen, drc, levels, goals; not applicable: antenna, rebuilt,
  faults. Every failure is a tool row or, for levels, the bank's ECO run
  being open on its own tool rows: frozen ends in ERROR ("frozen.start is
  the final layout itself"), drc on the same 5,145 M4.W.3 and 36 M4.S.2
  markers inside the banks' memories, goals in ERROR on eco_changed_pct.
  Mutants passed at the release bars, and record passed 19 of 19 against
  the figures that the run beside it had just written.

So each of the four configurations has had a release run on the layouts of
this candidate: the 870 MHz bank passes, and the other three fail only on
their tool rows. The candidate's next ``make signoff`` run, on d83d9ee,
is recorded below.

Second candidate: make signoff of d83d9ee
-----------------------------------------

Commit d83d9ee adds the top's 900 MHz record to the first candidate, and
between them flat timing moved to the layout tool's timer (840c8b4,
5561e9a), both sign-off lanes took 7 cores (22b48f1) and the two ECO tool
rows of the top quote its 53,437 cells (04fa688). ``make signoff`` ran once,
as one command, on a clean clone of d83d9ee beside the lock, with an empty
build folder and an empty HOME, from 07:19 UTC. CI ran on another clean
clone of the same commit during its first 25 minutes and passed (10 of 10
steps, 1,462 s under that load).

The layouts came out as those of 5af1b66: the same DEF of both levels and
both ECO layouts, the same final netlists, the same GDS apart from the
dates in its header, and the same pictures, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Step
     - Lane
     - Time (s)
     - Result
   * - views
     - before the lanes
     - 676
     - both levels synthesized, laid out and streamed to GDS, with views
       and pictures
   * - signoff-llc_bank
     - 870 MHz
     - 2,803
     - SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna,
       rebuilt, levels; record 18 of 18
   * - signoff-ordesa_llc
     - 870 MHz
     - 7,357
     - SIGNOFF OPEN ordesa_llc: 29 passed; open: drc (its two tool rows,
       5,145 M4.W.3 and 36 M4.S.2); not applicable: frozen, antenna,
       rebuilt, faults; record 19 of 19
   * - ir-split
     - 870 MHz
     - 0
     - passed: VDD 0.649% + 1.316% = 1.965%, VSS 0.514% + 1.414% = 1.928%
   * - nested-markers
     - 870 MHz
     - 10
     - passed: all 5,181 markers lie inside a bank's memory macro
   * - handoff
     - 870 MHz
     - 66
     - passed: the 870 MHz set, core_clk 1,149 ps (func) and 10 ns (shift)
       with 34.5 and 300 ps of setup uncertainty
   * - eco-views
     - ECO
     - 259
     - both levels' ECO rounds, no cell changed, GDS and views
   * - eco-signoff-llc_bank
     - ECO
     - 2,190
     - SIGNOFF OPEN llc_bank_eco: 28 passed; open: frozen, goals (tool
       rows); record 18 of 18
   * - eco-signoff-ordesa_llc
     - ECO
     - 11,159
     - SIGNOFF OPEN ordesa_llc_eco: 27 passed; open: frozen, drc, goals
       (tool rows) and levels (the bank's ECO run is open on its own tool
       rows); not applicable: antenna, rebuilt, faults; record 19 of 19
   * - handoff-eco
     - ECO
     - 57
     - passed: the 900 MHz set, core_clk 1,111 ps (func) and 10 ns (shift)
       with 34.5 and 300 ps of setup uncertainty
   * - power-sources-current, scan-shift-llc_bank, scan-shift-ordesa_llc,
       scan-shift-bad, xcheck, xcheck-bad
     - checks
     - 5, 4, 8, 21, 0, 2
     - passed, each bad input failing as it should
   * - flat-timing, flat-timing-bad-input
     - checks
     - 90, 26
     - passed at 1.149 ns (below); all four bad inputs failed
   * - targets, targets-ordesa_llc, cell-growth, cell-growth-bad-input,
       handoff-bad-input
     - checks
     - 11, 7, 40, 1, 5
     - passed
   * - eco-count
     - checks
     - 78
     - passed: 0 cells added, removed, resized or moved, of 36,406 in the
       bank and 53,437 at the top
   * - flat-timing-eco
     - checks
     - 85
     - passed at 1.111 ns (below)

Flat timing, in the layout tool's timer, slack in ps::

  Revision  Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS
  870 MHz   func   slow         59.5        0.0       35.3        0.0
  870 MHz   func   fast        326.4        0.0       11.2        0.0
  870 MHz   shift  slow       6982.0        0.0       35.3        0.0
  870 MHz   shift  fast       7342.9        0.0       11.2        0.0
  900 MHz   func   slow         21.5        0.0       35.3        0.0
  900 MHz   func   fast        288.4        0.0       11.2        0.0
  900 MHz   shift  slow       6982.0        0.0       35.3        0.0
  900 MHz   shift  fast       7342.9        0.0       11.2        0.0

The run took 3 hours 59 minutes (14,341 s). The 870 MHz lane ended at
10,912 s and the ECO lane at 14,341 s; the checks lane ended at 1,099 s,
where it had taken over two hours in the first candidate's run. Memory
peaked at 37.5 GB with the two top-level runs side by side, and swap held at most 2 MB.

The run's own verdict is ``failed``, as it must be while levels stay open:
its three sign-off steps that end in SIGNOFF OPEN (the top at 870 MHz, both
levels at 900 MHz) count as failed, because a step passes only on SIGNOFF
PASS. Each of them is open only on tool rows of signoff/pending, and on
levels for the top's ECO. No step failed on anything else, and record
passed at all four configurations. Every tool row was tried again here and
failed as before.

Both hand-off sets were written, their manifests naming d83d9ee with
these verdict and clock lines::

  870 MHz  llc_bank    Sign-off: PASS   func core_clk 1149 ps, 34.5 ps   shift 10000 ps, 300 ps
  870 MHz  ordesa_llc  Sign-off: OPEN   func core_clk 1149 ps, 34.5 ps   shift 10000 ps, 300 ps
  900 MHz  llc_bank    Sign-off: OPEN   func core_clk 1111 ps, 34.5 ps   shift 10000 ps, 300 ps
  900 MHz  ordesa_llc  Sign-off: OPEN   func core_clk 1111 ps, 34.5 ps   shift 10000 ps, 300 ps

Release runs of d83d9ee
-----------------------

The build of the run above was lost with its machine before the release
runs were made. ``make release`` was therefore run on a clean clone of
d83d9ee beside the lock, with an empty build folder and an empty HOME,
from 13:36 UTC. Its ``views`` and ``eco-views`` steps rebuilt both levels
and the ECO in 8 minutes, and the two lanes then ran the four
``signoff run --release`` runs at -j 7, each with its own --out under
build/release. The rebuilt layouts are those of the run above: the
pictures that they give, scaled as for the documents, equal the committed
ones byte for byte, and record passed at every level against the figures
in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Level
     - Time (s)
     - Verdict and the items that fail at the release bars
   * - llc_bank
     - 2,235
     - SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna,
       rebuilt, levels. Mutants (30 of 30, 18 of 20 in control logic),
       the four planted faults and the deck on 44 of the die's 216 windows
       passed at the release bars. Record 18 of 18.
   * - ordesa_llc
     - 5,700
     - SIGNOFF FAIL ordesa_llc: 29 passed; failed: drc; not applicable:
       frozen, antenna, rebuilt, faults. drc fails only on its two tool
       rows, the same 5,145 M4.W.3 and 36 M4.S.2 markers inside the banks'
       memories on the 414 windows read, which a release does not allow to
       stay open. Levels passed on the bank's release run beside it.
       Record 19 of 19.
   * - llc_bank_eco
     - 1,810
     - SIGNOFF FAIL llc_bank_eco: 28 passed; failed: frozen, goals; not
       applicable: antenna, rebuilt, levels, faults. Both failures are its
       tool rows (frozen and eco_changed_pct end in ERROR). Record 18
       of 18.
   * - ordesa_llc_eco, first run
     - 6,895
     - SIGNOFF FAIL ordesa_llc_eco: 24 passed; failed: frozen, power, ir,
       drc, levels, goals, record; not applicable: antenna, rebuilt,
       faults. Besides its tool rows (frozen, drc, goals), power, ir and
       levels ended in ERROR on a missing input, and record failed
       because power_mw was not measured (below).
   * - ordesa_llc_eco, second run
     - 6,482
     - SIGNOFF FAIL ordesa_llc_eco: 27 passed; failed: frozen, drc,
       levels, goals; not applicable: antenna, rebuilt, faults. Every
       failure is a tool row (frozen and eco_changed_pct in ERROR, drc on
       the same 5,145 M4.W.3 and 36 M4.S.2 markers) or, for levels, the
       bank's 900 MHz run being OPEN on its own tool rows ("says OPEN").
       Mutants passed at the release bars. Record 19 of 19.

Excerpts of the runs are in runs/release_llc_bank.txt,
runs/release_ordesa_llc.txt, runs/release_llc_bank_eco.txt,
runs/release_ordesa_llc_eco_first.txt and runs/release_ordesa_llc_eco.txt.

The first run of the top's 900 MHz configuration ended three checks in
ERROR on the same missing file, and record failed for it::

  ERROR power        0 of 1 items passed, 1649 s
          error run: macro.report: there is no file build/eco/llc_bank/signoff/report.json
  ERROR ir           0 of 1 items passed, 1649 s
          error run: macro.report: there is no file build/eco/llc_bank/signoff/report.json
  ERROR levels       0 of 1 items passed, 0 s
          error run: macro.report: there is no file build/eco/llc_bank/signoff/report.json
  FAIL  record       17 of 18 items passed, 0 s
          fail measured: 1 recorded figures were not measured: power_mw

The configuration takes each bank's power and its levels verdict from the
report of the bank's ordinary 900 MHz run, which ``make signoff`` writes to
build/eco/llc_bank/signoff. ``make release`` writes its runs under
build/release alone, so on a build that ``make signoff`` had not left, the
report was missing. The 870 MHz top names no report, and the command read
the bank's release run beside its own folder
(build/release/llc_bank/report.json says PASS). The design was not at
fault, and nothing in the project was changed. The README and the
integration guide now say that ``make release`` on a fresh build needs
``make eco-signoff-llc_bank`` first.

The bank's ordinary 900 MHz run was then made on the same build
(``signoff run signoff/llc_bank_eco.toml -j 7 --out
build/eco/llc_bank/signoff``, 1,650 s), with the verdict of the
``make signoff`` run::

  SIGNOFF OPEN llc_bank_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The top's release run was repeated on its own after it, with
``make release-ordesa_llc_eco RELEASE_JOBS=8``. It ended as the release run
of the first candidate's build did: failed only on its tool rows and on
levels, with power (290.6 mW), ir and record passing.

The project's IR split check, run by hand on the release runs' reports,
gives the figures of the ``make signoff`` run at both revisions:

::

  870 MHz  VDD 0.649% + 1.316% = 1.965%   VSS 0.514% + 1.414% = 1.928%
  900 MHz  VDD 0.664% + 1.351% = 2.016%   VSS 0.526% + 1.452% = 1.978%

So release 1.0 stands as follows. The 870 MHz bank passes at the release
bars. The 870 MHz top and the 900 MHz bank fail there only on their tool
rows, and the 900 MHz top on its tool rows and on levels, which reads the
bank's open 900 MHz run. Every tool row was run again and failed as
before on signoff 1.6d.

