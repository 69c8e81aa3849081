=================
Ordesa-LLC review
=================

The plan was reviewed against the requirements alone before design work began,
in three parts: ordinary operation (OP), limits, errors and mode changes (LM),
and budgets (BU). Every finding below was shown with a failing case and has
been fixed in the plan and the interface specification, or is kept with its
reason. The rows SP and MC come from specifying the interface and
model-checking the bank protocol, after the first review, and changed the
architecture in the same way. The rows RV come from a second review of the
plan against the requirements, made after RTL freeze; each was turned into a
bench case and run on the design as it stood, and the RTL was changed only
where the case failed. Testbench runs are named by their plusargs
(``+test=NAME``), bench cases by their file in tests/cases (each run as a
directed phase of a bench run), and the Murphi models bank_messages and
bank_pipeline run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 33 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - OP-1
     - high
     - Requesters 1 and 2 write words 0 and 5 of one line in adjacent slots.
       Each pending-write entry held its own merged check row, so the one
       written back last restored the other's old check byte (a false double
       error) or, on the same data row, its old bytes.
     - A write updates every pending-write entry of its line, and lookups
       read through them, so the entries of one line agree in any
       write-back order.
     - ``+test=collisions``: two requesters write different words, then the
       same word, of one line in adjacent slots, then read all eight words.
       Murphi pipeline model.
   * - OP-2
     - high
     - Ways 0 and 1 share a tag word and the macro has no write mask. Two
       refills in one set each wrote the word from a copy read at their
       lookup, so the second put back the first's old tag (a wrong hit).
       Write hits likewise cleared each other's dirty bit.
     - Valid and dirty bits are flops. Tag words are written only by
       refills, and a waiting refill's copy of the other half is updated by
       every tag write to the same word.
     - ``+test=collisions``: two requesters with ways 0 and 1 miss in one
       set before either refill returns, then both read back. Murphi
       pipeline model.
   * - OP-3
     - high
     - With FILL_LINES = 2 and two misses waiting, a third requester's miss
       had no register to wait in and was dropped. A requester with one way
       missed two lines of one set back to back, and the second refill
       overwrote the first.
     - One request register per requester in each bank, a fill entry taken
       only at the scheduler's grant, at most one outstanding access per
       requester per bank, and no victim with a pending fill or write.
     - ``+test=miss_backpressure``: three requesters miss on one bank, and a
       one-way requester misses twice in one set. Murphi message model.
   * - OP-4
     - high
     - Each bank offered one candidate. Requester 0's spent budget held its
       miss at bank 0's head, so requester 5's miss there waited for
       requester 0's budget period.
     - Banks offer a vector of waiting requesters and the scheduler grants
       only requesters with budget. Writebacks are never held by a budget,
       and each bank has its own round-robin pointer, so that the miss bound
       holds.
     - ``+test=miss_backpressure``: requester 0 spends its budget and misses
       on a bank, requester 5 misses there and is served within its bound.
   * - OP-5
     - high
     - A table rewrite left a requester with owed work on a bank where it no
       longer had a slot, so its queue stalled.
     - A table is refused (rsp_error, no change) unless every requester owns
       a slot on every bank and each entry names a requester for one bank at
       most. Shadow writes between a commit and its wrap are refused.
     - ``+test=config_midtraffic``: a valid table rewrite with writes and
       misses pending.
   * - LM-1
     - high
     - core_rst_n alone during a writeback returned the core write pointer
       to 0, so the memory side read stale flits as W beats and a new AW, and
       late R beats filled a reused entry. A memory reset alone left fill
       entries waiting forever.
     - A reset of either domain clears both FIFO halves through a
       synchronized request and acknowledge. On a core reset the memory side
       first finishes started bursts (AW is offered only with its W flits)
       and drops R and B. On a memory reset, outstanding misses answer
       rsp_error.
     - ``+test=core_reset`` and ``+test=mem_reset``: each reset alone in
       mid-traffic with writebacks and misses in flight, then traffic again.
   * - LM-2
     - high
     - req_ready stayed high for two synchronizer cycles, the AXI VALIDs were
       undefined in reset, u_bank3 left reset after the ports, and the tags
       came up as random valid lines.
     - req_ready and the AXI VALIDs are forced low from the reset pins. Each
       bank sweeps its tags after reset and raises bank_ready, and req_ready
       waits for all four banks.
     - ``+test=core_reset`` and ``+test=mem_reset``: an access in the first
       cycle after each reset ends. Gate-level runs from the all-ones start.
   * - LM-3
     - high
     - A table written through port 0 could remove port 0's own slots, so
       it locked itself out of further configuration.
     - The table rule of OP-5 keeps a slot for port 0 on every bank.
     - ``+test=config_midtraffic``: invalid tables, one of them without
       slots for port 0, are refused and change nothing.
   * - LM-4
     - high
     - A budget of zero stopped its requester's misses for good, and with a
       single candidate per bank it stopped the bank.
     - A budget or budget period below 1 is refused.
     - ``+test=config_midtraffic``: zero-budget and zero-period packets are
       refused.
   * - LM-5
     - high
     - A partial write into a word with a double error stored it as good
       data under a fresh check byte. A refill with SLVERR was installed as
       valid.
     - Such a write is refused with rsp_error, and merges copy the check
       bytes of the words they do not write. An errored refill is not
       installed, and its miss answers rsp_error.
     - ``+test=ecc_inject``: an injected double error, then a partial write
       to that word. ``+test=miss_backpressure``: SLVERR on a refill.
   * - BU-1
     - high
     - The 15 um strip under u_bank2 had about 550 nets (u_bank2's memory
       side, AW, W and AR) for 546 tracks, and the box could not grow it
       cheaply.
     - The strip is 25 um. W moves to the notch's west edge with R and B,
       bank memory pins go on the west half of the south edge, and the
       band's and strips' heights are settled at the first global route.
     - The first top-level global route, with the congestion of the band
       and the strips recorded.
   * - BU-2
     - high
     - The owed-slot report took 5 slots to reach the queue, so up to five
       writes per requester could be in flight, needing 2,920 flops outside
       the estimate and a five-way forward.
     - No owed-slot bus. A requester has one outstanding access per bank,
       known to its queue control, and the bank does the extra work in that
       requester's own later slots. Buffer flops are counted in the bank
       estimate.
     - ``+test=workload`` (accesses per 1,000 cycles with the default
       table) and ``+test=random`` (a requester writing in every slot it
       owns).
   * - BU-3
     - medium
     - The locked limits hold only the 870 MHz revision.
     - Not changed. The ECO's own sign-off configuration carries 1.111 ns,
       its uncertainty and the 4% cap in its [frozen] table. SLVT has no
       sign-off figure and is held by the project's own script.
     - The 900 MHz ECO sign-off at every level.
   * - BU-4
     - medium
     - FILL_LINES set to reach a cell count looked like logic sized to a
       number.
     - Not changed. The requirements name FILL_LINES (1 to 4) as the parameter
       set from trial synthesis, and the interface specification derives the
       miss bound from the value chosen.
     - The first synthesis, with the cell counts recorded.
   * - SP-1
     - high
     - With one round-robin pointer over requesters for all banks, grants on
       other banks moved the pointer past requester 3 each time its bank had
       no free fill entry, so its miss could wait without limit and the miss
       bound did not hold.
     - Round robin over banks, writebacks before misses within a bank, and a
       miss pointer and a writeback pointer for each bank.
     - Reference model self-test (scheduler fairness per bank).
       ``+test=miss_backpressure``.
   * - SP-2
     - high
     - Requester 0 spent its budget while its dirty victim sat in a victim
       buffer. The buffer stayed taken until the next budget period, and
       since a miss is offered only with a free victim buffer, every
       requester's misses on that bank waited for requester 0's period.
     - Writebacks are always eligible, and are charged only while the
       requester's counter is above 0.
     - Reference model self-test (budgets). ``+test=miss_backpressure``.
   * - SP-3
     - medium
     - Requester 1 owns one way, and requester 2 writes a line that requester
       1 fetched into that way in every slot it has on the bank. The way
       holds a pending write almost all the time, and a pending write's way
       was never a victim, so requester 1's next miss in that set waited for
       as long as requester 2 kept writing.
     - Superseded by RV-4: a pending write no longer keeps its way from being
       a victim. The miss bound no longer depends on other requesters'
       writes.
     - See RV-4.
   * - MC-1
     - high
     - The offers and the grant are registered, so a grant made before the
       offers showed the previous grant reached a bank whose fill entry or
       victim buffer was already taken (a grant without an offer).
     - No grant to a bank in the cycles after a grant to it while its offers
       are stale. With the offers landed in a register at the top, that is
       4 cycles.
     - bank_messages. miss_grant_twice.txt.
   * - MC-2
     - high
     - With the victim valid until the victim read, another requester's
       write hit made a clean victim dirty after the offer, which withdrew
       the offer under the scheduler or left a dirty victim without a
       buffer. Write hits on the victim way also left pending writes that
       landed in the refilled row.
     - The victim is invalidated in the miss's own lookup. A miss is offered
       only while a fill entry and a victim buffer are free, the grant
       reserves a victim buffer only for a dirty victim. A way with a
       pending write was at first never a victim; since RV-4 it is one,
       counts as dirty, and its victim read waits for the line's pending
       writes.
     - bank_pipeline, and a three-line variant of bank_messages (over 20
       million states, not run by ``make model``). victim_made_dirty.txt,
       victim_with_pending_write.txt, shared_mask_victims.txt.
   * - MC-3
     - high
     - Two requesters missed on one line before either was granted, and
       both fetched it (the line held twice). A miss on a line in a victim
       buffer, or on another miss's unread dirty victim, fetched stale data
       from memory.
     - Such an access waits and repeats its whole lookup in each usable slot:
       while another requester's miss of the line is outstanding, while the
       line is another miss's unread dirty victim, and while a victim buffer
       holds it.
     - bank_messages and bank_pipeline. same_line_two_misses.txt,
       miss_during_writeback.txt, miss_on_victim_line.txt.
       ``+test=collisions``.
   * - MC-4
     - high
     - A refill wrote a tag word in the cycle in which another miss's lookup
       in the same word took its copy of the other way. That copy was a
       cycle old, so the second refill put back the first's old tag.
     - The refill's new tag half is passed to the copy taken in the same
       cycle, in addition to every waiting miss's copy (OP-2).
     - bank_pipeline. refill_tag_copy_same_cycle.txt, refill_tag_copy.txt.
   * - MC-5
     - high
     - A table with two slots of one requester on a bank 3 cycles apart
       started owed work before the previous slot's work had updated the
       request register, so a refill ran twice or a write-back read an
       entry before its merge.
     - A slot carries work only if the requester's previous work on the bank
       started at least 4 cycles earlier, else it is idle. The miss bound
       counts only such slots.
     - bank_pipeline. owed_work_close_slots.txt. Reference model self-test
       (miss bound with close slots).
   * - MC-6
     - high
     - The memory domain left reset before a bank had answered its granted
       misses, so a fill entry waited for ever for beats that would never
       come.
     - The memory side runs again only after every bank has answered its
       granted misses and freed its victim buffers waiting for B, and both
       mem-to-core FIFOs are empty. The banks see the reset for at least 16
       cycles.
     - bank_messages. mem_reset_fill_waiting.txt. ``+test=mem_reset``.
   * - MC-7
     - high
     - With the victim invalidated at the lookup (MC-2), a miss whose refill
       had an error beat, or met a memory reset before its last beat, left
       its dirty victim invalid, and the dirty data was lost.
     - The error answer sets the dirty victim's valid and dirty bits again.
       Its tag and row were never touched, and MC-3 kept every other copy
       out. A clean victim stays invalid.
     - bank_messages. refill_error_dirty_victim.txt.
       ``+test=miss_backpressure`` (an error on a refill), ``+test=mem_reset``.
   * - RV-1
     - high
     - A dirty line holds a double error in a word that nobody reads before
       it is evicted. The victim read took the line without a check, so the
       bad word went to memory, which has no check bits, and came back later
       with fresh check bits as good data (rsp_error 0).
     - Fixed in the RTL. The victim buffer checks all eight words as it
       loads them. Single errors are corrected on the way to W, as before.
       On a double error the eviction is cancelled: the line stays valid and
       dirty in its way, nothing is written back, the fill entry and victim
       buffer are freed, the refill is dropped and the miss is answered
       with rsp_error in its next usable slot.
     - ``+test=ecc_inject`` (victim_double_error.txt). Reference model
       self-test (victim read with a double error).
   * - RV-2
     - high
     - A stored tag of a dirty way flips one bit. The plan said only that a
       parity error is reported; the design invalidated every way with bad
       parity, so the acknowledged write in that dirty line was lost and a
       read returned memory's old copy (rsp_error 1 once, then 0).
     - Fixed in the RTL and settled in the interface specification, section
       ECC and parity. A clean way with bad parity is invalidated and the
       lookup goes on (memory holds its line). A dirty way with bad parity
       stays valid and dirty, never hits, is never a victim and is never
       written back, and every lookup in its set that hits no other way is
       answered with rsp_error, until core reset.
     - ``+test=ecc_inject`` (tag_parity_error.txt, clean and dirty ways).
       Reference model self-test (tag parity in a clean way, in a dirty way).
   * - RV-3
     - high
     - Requesters with a budget of 1 spend it on misses with dirty victims;
       if their writebacks waited for budget, both victim buffers of the bank
       would stay taken and every other requester's miss there would stop.
     - Already handled by SP-2: writebacks are always eligible and are
       charged only while the requester's counter is above 0. The case
       passed on the design as it stood.
     - ``+test=miss_backpressure`` (writeback_out_of_budget.txt). Reference
       model self-test (budgets).
   * - RV-4
     - high
     - Eight requesters own one way each. Requester 0's only way in a set
       holds a line that the other seven keep writing; a way with a pending
       write was never a victim (SP-3), so requester 0's miss waited as long
       as they wrote (1,536 cycles against a bound of 1,259 on the bench).
     - Fixed in the RTL. Pending writes no longer hold a way back. A victim
       with a pending write, or taken by a write hit one slot ahead, counts
       as dirty; the miss takes it in its own lookup, later writes of the
       line miss and wait for its writeback as MC-3 says, and the victim
       read waits until the line's pending writes have been written back in
       their owners' slots, which the miss bound covers.
     - ``+test=collisions`` (victim_under_shared_writes.txt,
       victim_with_pending_write.txt). bank_pipeline (a pending write keeps
       its line dirty; a miss always finds a victim under disjoint masks).
   * - RV-5
     - high
     - With one round-robin pointer over requesters for all banks, grants on
       other banks could pass a requester waiting for a bank's only fill
       entry every time the entry freed.
     - Already handled by SP-1: each bank has its own miss pointer, moved
       only by that bank's grants. The case passed with FILL_LINES = 1 and 2.
     - ``+test=miss_backpressure`` (miss_pointer_per_bank.txt). Reference
       model self-test (scheduler fairness per bank).
   * - RV-6
     - high
     - A slot table takes four configuration packets. Checked and made live
       packet by packet, a swap of two requesters' only slots could not be
       loaded in any order, and legal partial tables would go live mixed.
     - Already handled: table packets write only SLOT_SHADOW, and
       SLOT_COMMIT checks the whole shadow table and makes it live at the
       next wrap, or is refused with rsp_error. The case passed.
     - ``+test=config_midtraffic`` (slot_table_swap.txt).

The budget part also checked and found sound the SRAM areas and bank
utilization, the requester and AXI pin counts against the edges, the M7
capacity over u_bank0 and u_bank3, the band's crossing nets (50 to 67% of M4
and M6), the three single-cycle loops at the slow corner at 900 MHz (the tag
compare at about 845 ps of 1,078), the bank boundary paths, the IR split and
the chain count.
