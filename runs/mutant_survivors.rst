Mutant survivors
================

The mutants check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic at each level. Its runs on the current RTL (the
bank at commit 2d98101, the top at commit a5db708) left three survivors at
each level. Six are listed below with what became of them. The command
itself set aside or proved the others in its report (bank 7, 29 and 100).

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - Level
     - Mutant
     - Change
     - Outcome
   * - bank
     - 1
     - the victim buffer's word 4 check compares the syndrome for data bit
       56 with 1E instead of 1F
     - caught by the new bench case victim_single_errors (below)
   * - bank
     - 94
     - tag macro 3 (ways 6 and 7) read enable held on
     - changes no output
   * - bank
     - 110
     - the read decoder's odd-weight term stuck at 1
     - changes no output
   * - top
     - 6
     - refill R beats taken without waiting for the data count
     - changes no output
   * - top
     - 28
     - port 2's queue macro read enable held on
     - changes no output
   * - top
     - 104
     - a miss grant accepted without a free victim buffer for a dirty victim
     - changes no output

The sections below give, for each survivor that changes no output, the rule
of the specification that makes it equivalent. Each argument covers every
cycle, because the command counts an output in every cycle, valid or not.

Bank 1: victim check of data bit 56
-----------------------------------

The victim buffer checks every word of a victim line when it is loaded, and
a double error cancels the eviction. Under this mutant a single error in data
bit 56 of word 4 no longer matches its column (1F), so the check reports a
double error, the eviction is cancelled and the miss is answered with
rsp_error. ECC_INJECT inverts only bit 0 or bits 0 and 1 of a word, so no
bench run could plant that error.

The ecc_inject run now holds the case victim_single_errors. The testbench
names a row, its contents and the bits to invert in variables of its
package, and the memory models of the data and check macros invert those
bits in their stored rows. This plants one error in each word of 72 dirty
lines. Over the case every word takes an error at
each of the 72 places of its code word, data bit 56 of word 4 included.
Every line must be written back once, equal to its data before the errors,
and every evicting miss must be answered without rsp_error. With the
mutant's compare built into a copy of the victim buffer, the run fails at
the read of 0x016A8080, which evicts line 20 (0x01688080) and gets
rsp_error 1.

Bank 94: tag macro 3 read while idle
------------------------------------

The mutant reads the tag macro of ways 6 and 7 in every cycle. Its read data
is used only in the cycle after a lookup reads all four tag macros, by the
tag compare, the victim's tag and the copy of the other way's tag. Each of
these uses is qualified by the lookup (a hit, a parity error or an accepted
miss of that slot). In that cycle both designs hold the word read by the
lookup at the same address, and a refill of ways 6 and 7 writes and reads the
macro in both. The plan, section Read-hit pipeline, gives this use: the tag
macros are clocked at the end of cycle 2 and compared in cycle 3 of the same
access, and no later cycle reads them. The extra reads only change the
macro's output while nothing uses it.

Bank 110: odd-weight term of the read decoder
---------------------------------------------

The decoder flags a single error when the syndrome is odd and names a data
column or a check bit. The interface specification, section ECC and errors,
gives every data column a weight of 3 or 5 and takes a syndrome of weight 1
as a check bit error. Every syndrome that names a bit is therefore odd, and
the odd-weight term is 1 whenever the other term is, so holding it at 1
changes neither flag nor the corrected data.

Top 6: refill data count
------------------------

Each R beat is written into the mem-to-core data FIFO in the mem_clk cycle in
which it is accepted, and its ID and flags into the flop FIFO beside it one
mem_clk cycle later (the plan, section Units). Both FIFOs pass their write
pointers through the same two-flop synchronizers, count what is available in
the same way, are read by the same strobe and are cleared together by a
reset of either domain (the interface specification, section Reset of one
domain). In every core_clk cycle the data FIFO therefore shows at least as
many beats as the ID FIFO, and an ID available implies a data beat
available. In silicon the data pointer changes a whole mem_clk period
(1.25 ns) before the ID pointer, which is longer than the core_clk period
(1.149 ns, and 1.111 ns after the ECO; the plan, section Clocks, resets and
modes), so even a synchronizer that resolves late sees the data pointer no
later than the ID pointer.

Top 28: queue macro read while idle
-----------------------------------

The queue macro's read data is used only in the cycle after the port reads
the macro: the head register takes a request's header in the cycle after
its read, and its data beat in the cycle after that beat's read (the
interface specification, section Port queue, one entry per cycle). Both
designs make those reads at the same read pointer, so the data used is the
same. The extra reads only change the macro's output in cycles in which
the head register does not load it.

Top 104: miss grant without a free victim buffer
------------------------------------------------

A bank offers its misses only while a fill entry and a victim buffer are
both free (the interface specification, section Cache), and only a miss grant
takes a victim buffer. The scheduler grants only offered misses, and never
grants to a bank in the 4 cycles after a grant to that bank, because the
offers it sees still show the entry just taken (section Scheduler and
budgets). So no other grant to the bank falls between the offer and the
grant, and the victim buffer that was free at the offer is still free when
the grant arrives. The term that the mutant removes is then always 1.

Confirmation
------------

The bank's mutants check was run again on the bench with
victim_single_errors, over commit 2e6b95f (``signoff run
signoff/llc_bank.toml --only mutants -j 4``, 570 s). Mutant 1 is now caught
by the ecc_inject run, and 94 and 110 stay survivors::

   PASS  mutants      2 of 2 items passed, 566 s
   all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

=============================  ===================  ======================
Bank mutants                   Commit 2d98101       This bench (on 2e6b95f)
=============================  ===================  ======================
All modules                    29 of 30             30 of 30
Control logic                  18 of 20             18 of 20
Survivors                      1, 94, 110           94, 110
=============================  ===================  ======================

The top's mutants check was not run again. Its survivors 6, 28 and 104
change no output by the arguments above, so no bench can catch them. The
five survivors that change no output stay in the command's report, because
its proof gives up on them after its time limit on the whole level.

Repaired RTL
------------

The RTL repairs of commits 7d243c6 and d58c22e changed bank_control, so the
command drew new mutants over the bank. In the whole runs of
``make signoff`` on commit 610c1d1 and in CI on the same commit, the bank
kept one survivor and the top five:

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - Level
     - Mutant
     - Change
     - Outcome
   * - bank
     - 95
     - the refill term of every tag macro's enable stuck at 1, so all four
       tag macros are read in every cycle
     - changes no output, by the argument of bank 94 above: a tag word is
       used only in the cycle after a lookup or a refill of its macro
   * - top
     - 6, 28, 104
     - as above
     - change no output
   * - top
     - 107
     - in u_bank1, the victim-read hold looks up the merging way with
       bit 2 of the victim's way inverted
     - a victim read is held a slot when another requester's write hit in
       that way of the set merges just ahead, so the miss is answered a
       slot late. The bench case victim_read_other_way_write now runs on
       every bank and fails on it (39 cycles from the release of the R
       beats instead of 31)
   * - top
     - 109
     - in u_bank1, the flag that a victim counted as dirty only through a
       write hit two cycles ahead is inverted
     - a clean victim stays dirty after a refused write, as in the fault
       that refused_write_clean_victim was written for. That case ran on
       bank 0 only, and now runs on every bank and fails on it in bank 1

Both cases were seen to fail with the fault planted in a copy of the RTL,
in every bank and in u_bank1 alone, and to pass on the committed RTL.

In the release run of ordesa_llc_eco at commit 63bc281, with these cases,
the top's mutants check caught 107 and 109, and 6, 28 and 104 stayed:
28 of 30 over all modules and 19 of 20 in control logic, against 28 of 30
and 17 of 20 in the ``make signoff`` run of 610c1d1. The bank's release run
at 543f8d5 caught 30 of 30 and 19 of 20, with 95 the only survivor.

