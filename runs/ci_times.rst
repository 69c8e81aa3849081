CI time by step
===============

``make ci`` runs the function checks of both levels as two sign-off runs
side by side, beside one lane that runs the other steps in order. Before
this change every step ran after the one before. The top's run takes 5 cores
and the bank's 6. Every step of the lane takes at most 4 threads (synthesis,
layout, equivalence, the simulator and ``signoff run --early`` at ``-j 4``),
so the three parts stay within the machine's 15 cores. Scan shift, the
target checks and the early checks wait for the bank's placement. Each step
prints its time as ``ci: STEP passed in N s``, a failed step is named, and
the steps that it held back are listed as not run.

Every run below started from a clean clone of commit ef3ff73 with a plain
``build`` folder and an empty ``HOME``. The runs after the change had this
change's Makefile and .ci/run in the clone and went through ``.ci/run``.
Before the change, each step of the old ``make ci`` was run alone, in
order, at ``SIGNOFF_JOBS=6``, so at most 6 threads ran at once.

Results
-------

Seconds per step. In the runs after the change the two function runs and
the lane start together, so the total is the longest of the three.

=========================  ===========  ===========  ===========
Step                       Before       After, 1     After, 2
=========================  ===========  ===========  ===========
lock                       2            2            2
docs                       4            3            4
reference-model            0            0            1
function, ordesa_llc       726          1115         1366
function, llc_bank         793          1171         1417
xcheck                     1            1            0
ci-llc_bank                51           117          169
scan-shift-llc_bank        3            7            9
early                      282          686          840
targets                    6            14           18
lane (lock to early)       not a lane   830          1043
``make ci``                1874         1171         1417
``.ci/run``                not run      1175         1423
=========================  ===========  ===========  ===========

Before the change both function runs were one step of 1525 s. Their split
above is taken from the start and end times of their output folders.

Other runs shared the machine in all three measurements, and its load rose
while the new CI ran. The figures below are the one-minute load average and
the cores that the CI's own processes received, sampled every 30 s.

=========  ==============  ==================  ===================
Run        Load at start   Load, mean (max)    CI's cores, mean
                                               (max)
=========  ==============  ==================  ===================
Before     2.5             10.6 (15.8)         3.6 (6.4)
After, 1   8.3             19.9 (27.3)         5.5 (9.9)
After, 2   13.6            26.5 (35.3)         4.7 (7.7)
=========  ==============  ==================  ===================

What limits the time
--------------------

The bank's function run is the longest part: bench and coverage, then
mutants, then the planted faults, which start after the mutants and take
about 280 s. The top's run ends 50 to 60 s earlier, and the lane about
6 minutes before both. During the mutants check the CI's processes were
down to one core for up to two minutes at a time, with one proof running,
so more cores do not shorten that part.

Each step took about twice as long beside the others as alone. The machine
was loaded to 20 to 35 runnable threads on 15 cores, and the CI's processes
received 5 of their 15 cores on average. The bench check, for example,
ended 405 to 466 s into each function run, against 205 to 214 s alone. On
an idle machine the total should come down to about the bank's function
run alone, 793 s at 6 cores. That figure is an estimate and was not
measured.

Idle machine
------------

.ci/run was run once more on a clean clone of commit 5b6abcc with an empty
HOME, on the machine with no other run (load 0.67 at the start). make ci
passed in 783 s, 13 minutes:

===================  ========
Step                 Time (s)
===================  ========
lock                 1
docs                 3
reference-model      0
xcheck               1
ci-llc_bank          67
scan-shift-llc_bank  3
targets              8
early                352
function-ordesa_llc  725
function-llc_bank    783
===================  ========

The bank's function run sets the time, and the lane of the other steps ends
about seven minutes before it.

Not measured
------------

- The lock check found no locked copy beside a clone and compared nothing
  (N/A) in every run, as in the last CI run before this change.
- The summary file of the steps is now emptied at the start instead of
  removed. This came after the two runs and does not change a step.

A failing run was made once, with a bad directive in a document, a syntax
error in the bank's RTL and function runs that judge nothing
(``FUNCTION_CHECKS=lock``). Both function runs, docs, xcheck and
ci-llc_bank were named as failed, scan shift, targets and early as not run,
and ``make ci`` ended with exit code 2 after 5 s.
