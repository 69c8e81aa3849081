Memory pins in the bank's GDS
=============================

The top's drc was open on 5,215 M4.W.3 and 36 M4.S.2 markers at commit
a5db708, every one inside a bank's memory macro. The bank's GDS holds the
SRAMs as empty cells, and the sign-off command draws LEF pins only for
memories placed at the level it judges, so at the top the via pads of the
bank's grid over the memories' supply pins stood alone. A hand-off GDS
normally carries each memory's abstract, so one attempt was made at the
cause: the GDS merge drew each memory's LEF pin shapes, and nothing else,
into its cell in the bank's GDS.

Change
------

Commit 0755e2c added scripts/add_macro_pins.py to the bank's GDS merge. It
read the PORT shapes of every pin of the three memory LEFs, mapped the LEF
layers by the kit's KLayout layer map (M4 to 40/0), and drew them into the
empty fakeram cells: 486 shapes in fakeram_256x128, 249 in fakeram_256x64
and 129 in fakeram_32x46, all on M4. The bank's LVS passed on that GDS.

Result
------

Both levels were run on the layouts of commit 9efee14 with that GDS, the
bank whole in the ``make signoff`` run of commit 2e6b95f and the top's drc
alone on the same build. The top's drc was stopped after 216 of its 414
windows, to leave the machine to the ``make signoff`` run of commit d486e71,
so its figures after the change are those of the first 216 windows, against
all 414 of the run at commit a5db708 before it. The command reads 414 of the
top's 2,067 windows in every run, so all these counts are of that sample.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and rule
     - Empty memory cells (before)
     - Memory pins drawn (after)
     - Where
   * - llc_bank drc
     - PASS, no marker in judged rules (commit 2d98101)
     - FAIL, 42 M4.S.2 and 12 M4.W.5 in the 44 sampled windows
     - at the pins of g_tag[1] (x 65.9 um, y 148.4 to 158.1 um) in the sampled windows
   * - llc_bank lvs
     - PASS
     - PASS
     -
   * - ordesa_llc drc M4.W.3
     - 5,215 (commit a5db708, 414 windows)
     - 0 (216 windows)
     - inside the banks' memories
   * - ordesa_llc drc M4.S.2
     - 36 (commit a5db708, 414 windows)
     - 250 (216 windows)
     - at the banks' memory pins
   * - ordesa_llc drc M4.W.5
     - 0
     - 2 (216 windows)
     - at the banks' memory pins

Among the rules that stock blocks break too, which the command does not
judge, M4.S.3 rose from 122 to 501 and M4.S.4 from 34 to 44, and M4.S.5
went from 4,824 to 4,168, with half the windows read after the change.

The bank's own markers come from the kit's memory LEF itself. Each signal
pin is a 24 nm square on M4, 24 nm from the end of a supply strap in the
same row (rd_out[0] of fakeram_32x46 at x 0.000 to 0.024 um, VDD from
0.048 um). Drawn as metal, the pin is narrower than M4.W.5's 44 nm, and the
strap is closer to the pin and to the router's wire that meets the pin than
M4.S.2's 40 nm. The sign-off command's own drawing of a kit memory's pins
raises none of these at the level where the memory is placed, so the bank's
drc got worse with the attempt.

Decision
--------

The supply pins cleared the top's M4.W.3 markers, but the signal pins
brought more M4.S.2 markers at the top than the attempt removed, and new
ones at the bank, where its drc had passed. The bank's drc got worse and
the top's markers stayed, so the attempt was taken back in commit d486e71
and the bank's GDS holds the memories as empty cells again. The two rows in
signoff/pending stay as limits of the command, with these figures, and
``make nested-markers`` still stands in for them.

What was not checked
--------------------

Drawing only the supply straps, or only the pins that the bank's wires meet,
was not tried, because either leaves the strap 24 nm from the wire that
meets the signal pin next to it.
