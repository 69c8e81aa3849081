==================================
Ordesa-LLC interface specification
==================================

Ordesa-LLC is a 64 KB shared last-level cache in four banks, with a TDMA
interconnect in front of it and a 128-bit AXI4 manager port behind it. Eight
requesters (six lockstep core pairs and two DMA masters) reach it through
valid/ready ports. A static table of 16 slots decides which requester may use
each bank in each cycle, so the latency of an access depends only on the table
and on the requester's own traffic. Misses and writebacks leave through a
memory request scheduler that holds each requester to a budget of grants per
period, and cross to the memory clock through two-clock FIFOs.

This document gives what you can see at the ports and in the configuration
registers. The floorplan, clocking and budgets are in the Ordesa-LLC plan,
and the reference model (model/ordesa_llc.py) follows this document.

In this document, cycle *n* is the core_clk period that starts at rising
edge *n*. A register loaded at edge *n* is valid during cycle *n*. A signal is
sampled at the edge that ends the cycle in which it is shown.

Clocks and resets
=================

core_clk runs the requester ports, the banks, the scheduler and the core half
of the FIFOs. mem_clk runs the AXI manager and is asynchronous to core_clk.
core_rst_n and mem_rst_n are active low and asynchronous at the pins, and
each is synchronized inside by its own clock. Every flop resets
synchronously. What a reset of one domain alone does is given under
`Reset of one domain`_.

Top ports
=========

Requester *i* (0 to 7) uses bit *i* of the one-bit vectors and the slice
given in the last column of the wide ones. Every ``req_`` and ``rsp_`` port is
timed on core_clk, and every ``axi_`` port on mem_clk.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Use
   * - core_clk
     - in
     - 1
     - core clock, 870 MHz at netlist freeze and 900 MHz after the ECO
   * - mem_clk
     - in
     - 1
     - memory clock, 800 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - core domain reset, active low
   * - mem_rst_n
     - in
     - 1
     - memory domain reset, active low, shared with the DRAM controller
   * - scan_en
     - in
     - 1
     - scan shift enable (mode shift when 1)
   * - scan_in, scan_out
     - in, out
     - 21
     - chains: [3:0] top core_clk, [4] top mem_clk, [8:5] u_bank0,
       [12:9] u_bank1, [16:13] u_bank2, [20:17] u_bank3
   * - req_valid, req_ready
     - in, out
     - 8
     - request handshake
   * - req_write
     - in
     - 8
     - 1 for a write
   * - req_addr
     - in
     - 256
     - byte address, [32i+31:32i], bits [2:0] ignored
   * - req_wdata
     - in
     - 512
     - write data, [64i+63:64i]
   * - req_wstrb
     - in
     - 64
     - byte strobes, [8i+7:8i], bit *k* enables byte *k* of the word
   * - req_tag
     - in
     - 32
     - request tag, [4i+3:4i], echoed in the response
   * - rsp_valid
     - out
     - 8
     - response shown for exactly one cycle, with no ready
   * - rsp_error
     - out
     - 8
     - the access failed or was refused
   * - rsp_data
     - out
     - 512
     - read data, [64i+63:64i], 0 for writes, packets and errors
   * - rsp_tag
     - out
     - 32
     - the request's tag, [4i+3:4i]
   * - axi_awvalid, axi_awready
     - out, in
     - 1
     - write address handshake
   * - axi_awid
     - out
     - 4
     - {bank[1:0], victim entry[1:0]}
   * - axi_awaddr
     - out
     - 32
     - line address, [5:0] = 0
   * - axi_awlen, axi_awsize, axi_awburst
     - out
     - 8, 3, 2
     - always 3 (4 beats), 3'b100 (16 bytes) and 2'b01 (INCR)
   * - axi_wvalid, axi_wready
     - out, in
     - 1
     - write data handshake
   * - axi_wdata
     - out
     - 128
     - beat *k* carries bytes [16k+15:16k] of the line
   * - axi_wstrb
     - out
     - 16
     - all ones
   * - axi_wlast
     - out
     - 1
     - high on beat 3
   * - axi_bvalid, axi_bready
     - in, out
     - 1
     - write response handshake
   * - axi_bid, axi_bresp
     - in
     - 4, 2
     - write response ID and status
   * - axi_arvalid, axi_arready
     - out, in
     - 1
     - read address handshake
   * - axi_arid
     - out
     - 4
     - {bank[1:0], fill entry[1:0]}
   * - axi_araddr
     - out
     - 32
     - line address, [5:0] = 0
   * - axi_arlen, axi_arsize, axi_arburst
     - out
     - 8, 3, 2
     - always 3, 3'b100 and 2'b01
   * - axi_rvalid, axi_rready
     - in, out
     - 1
     - read data handshake
   * - axi_rid, axi_rresp, axi_rlast
     - in
     - 4, 2, 1
     - read beat ID, status (nonzero is an error) and last flag
   * - axi_rdata
     - in
     - 128
     - beat *k* carries bytes [16k+15:16k] of the line

Requests and responses
======================

A request is transferred in a cycle in which req_valid[i] and req_ready[i]
are both high. It carries req_write, req_addr, req_tag, and for a write
req_wdata and req_wstrb. Every access is one 64-bit word at an 8-byte aligned
address. A write with byte strobes writes only the enabled bytes. A write
whose strobes are all 0 is still a write, which hits or misses like any
other and leaves its line dirty.

req_ready[i] is low in these cases:

* while core_rst_n is low (straight from the pin, in the same cycle),
* after a core reset until all four banks have initialized their tags,
* while the requester's queue is full (see `Port queue`_),
* in the cycle after a write is accepted, when its data beat is written into
  the queue.

Every request gets exactly one response. A response is rsp_valid[i] high for
exactly one cycle, with rsp_error[i], rsp_data and rsp_tag. There is no
rsp_ready, so the requester must take the response in the cycle it is shown.
At most one response per requester is shown in any cycle.

Responses of one requester to one bank come in request order. Responses of
one requester to different banks can come in any order, and the tag tells
them apart. The queue is in order: a request waits until the request ahead of
it has been popped.

Port queue
----------

Each port keeps its accepted requests in a queue of 64 entries, in front of a
head register that holds the one request waiting to be popped. A read takes
one entry and a write two (the request and its data beat), both from the
cycle of its acceptance. When the head register is free, or in the cycle in
which its request pops, the oldest request leaves the queue for it, one entry
per cycle, so a write's data beat leaves a cycle after its request. A request
can leave in the cycle after its acceptance at the earliest, and the head
register is taken from the cycle in which a request starts to leave. The head
register is not one of the 64 entries.

The port must have room for a write before it knows what the next request
is. Outside the other cases above, req_ready is therefore high in cycle
*n* + 1 exactly when at most 62 entries are in use at the end of cycle *n*,
counting the request accepted in cycle *n* and leaving out the entries that
left the queue in cycle *n*. A full queue holds 63 entries (when its last
request is a read) or 64.

With no pop, a port accepts exactly one request into the head register and
then requests until more than 62 entries are in use. That is 64 reads in a
row (1 in the head register and 63 in the queue), 33 writes (1 and 32), or
43 requests that alternate a write and a read, starting with a write.

A request is open from its acceptance to its response. The open requests of
a port are those in the queue, the one in the head register, and on each
bank the outstanding access (see `Outstanding accesses`_) and a read hit
between its report in cycle *s* + 4 and its response. Counting a write as two
entries, a port that sends to one bank under the default table has at most
68 entries open: 64 in the queue, a write in the head register and a write
outstanding on the bank.

Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - [2:0]
     - byte
     - ignored, accesses are whole words with strobes
   * - [5:3]
     - word
     - word in the 64-byte line
   * - [7:6]
     - bank
     - bank 0 to 3 (u_bank0 to u_bank3)
   * - [12:8]
     - set
     - 32 sets per bank
   * - [31:13]
     - tag
     - 19-bit tag

A write on port 0 with req_addr[31:16] = 16'hFFFF is a configuration packet
(see `Configuration registers`_). A read at these addresses, or a write at
them from another port, is an ordinary memory access.

Slot table and slot timing
==========================

The slot counter is 4 bits wide. After a core reset it is 0 in the first
cycle in which req_ready is high (every bank has finished its tag sweep), and
from there it counts up every cycle and wraps from 15 to 0. Entry
*e* of the active table is in force in the cycles in which the counter is
*e*. An entry names, for each bank, either no requester or one requester, and
names a requester for one bank at most. The cycle in which an entry gives
requester *r* bank *b* is cycle 0 of a slot of *r* on *b*.

After reset, entry *e* gives bank *b* the requester (e + 2b) mod 8. Every
requester then has two slots on every bank, 8 cycles apart, and every bank
is granted in every cycle.

In cycle 0 of a slot of *r* on *b*, the queue of *r* pops its head request
if the head is valid, the head's bank (req_addr[7:6]) is *b*, and *r* has no
outstanding access on *b*. A configuration packet at the head pops in the
same way, on the bank that its address names.

Read hit timing
---------------

A read hit is shown on rsp_valid in cycle 8 of its slot, on every bank. The
bound is 10 cycles. The bank reports the read hit to the queue control in
cycle 4, and the pipeline is given in the plan.

Queue latency
-------------

A read accepted in cycle *a* can be popped in a slot that starts in cycle
a+3 or later. A write accepted in cycle *a*, whose data beat enters the queue
in cycle a+1, can be popped in a slot that starts in cycle a+4 or later.
These are exact when the queue was empty. After a pop in cycle *s*, the next
request in the queue can be popped in a slot that starts in cycle s+2 (read)
or s+3 (write) or later.

Outstanding accesses
--------------------

Each requester has at most one outstanding access on each bank. An access
popped in cycle *s* is outstanding on its bank until either of these:

* the bank reports it as a read hit in cycle 4 of the slot whose lookup
  hits (cycle s+4 for the popping slot, or of a later slot for an access
  that waited), after which *r* can pop another access to that bank in a
  slot that starts one cycle after the report or later,
* its response is shown in cycle *c*, after which *r* can pop another access
  to that bank in a slot that starts in cycle *c* or later.

A configuration packet is never outstanding. The top answers it in cycle s+8.

Work in a requester's slots
---------------------------

The array takes one access per cycle, and no macro has a write mask. While
an access of *r* is outstanding on *b*, the later slots of *r* on *b* carry no
new request, and the bank spends them on the extra work of that access.

A slot of *r* on *b* carries work only if the previous slot of *r* on *b*
that carried work started at least 4 cycles earlier, because that work is
still in the bank's pipeline. Otherwise the slot is left idle. A slot that can
carry work is called usable below. A victim-read slot that waits for a
write-back of its line still counts as carrying work. With the default table
every slot is usable. Call the popping slot *s1* and the next usable slot of *r* on *b*
*s2*.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Access
     - Popping slot
     - Later slots of r on b
     - Response
   * - read hit
     - lookup and word read
     - free for a new access
     - cycle 8 of s1
   * - write hit
     - lookup, line read, merge into the pending-write entries of the line
     - s2 writes the merged data row and check row back
     - cycle 8 of s2
   * - read or write miss, dirty victim
     - lookup, victim chosen and invalidated, then the miss waits for its
       grant
     - idle until the last R beat, then a victim read in the first usable
       slot that starts after it and 4 or more cycles after the last
       write-back slot of the line, and the refill write (tag, four data
       rows and check row, write data merged) in the next
     - cycle 8 of the refill slot
   * - read or write miss, clean victim
     - as above
     - idle until the last R beat, then the refill write in the first
       usable slot that starts after it
     - cycle 8 of the refill slot
   * - access that must wait (see `Requests that meet`_)
     - lookup, nothing changed
     - the lookup is repeated in each usable slot until it hits or is
       accepted as a miss
     - as for the outcome of the last lookup
   * - lookup that meets a dirty way with a tag parity error and hits no
       other way
     - lookup, nothing changed
     - free for a new access
     - cycle 8 of s1, rsp_error
   * - read of a word with a double error
     - lookup and word read
     - free for a new access
     - cycle 8 of s1, rsp_error
   * - write into a word with a double error
     - lookup and line read, write refused
     - free for a new access
     - cycle 8 of s1, rsp_error
   * - miss whose refill has an error beat
     - as a miss
     - the first usable slot that starts after the last beat puts a dirty
       victim back
     - cycle 8 of that slot, rsp_error
   * - miss whose victim read finds a double error
     - as a miss
     - the victim read, then the next usable slot puts the victim back
     - cycle 8 of that slot, rsp_error
   * - configuration packet
     - none in the bank
     - none
     - cycle 8 of s1

So a write hit costs a requester two of its slots on the bank, and every
response of *r* is shown in cycle 8 of one of the slots of *r*.

Throughput
----------

A requester can pop a read hit on one bank every 5 cycles at most. With the
default table it has a slot on each bank every 8 cycles, so a stream of read
hits that follows its slot order gives it 0.5 accesses per cycle and the four
banks 4 accesses per cycle. The testbench goal is at least 3,900 bank
accesses per 1,000 cycles with the default table and read hits only.

Cache
=====

Each bank holds 16 KB in 32 sets of 8 ways of 64-byte lines. The cache is
write-back and write-allocate. A lookup compares all eight ways, so an access
hits a line in any way, whichever requester brought it in. A line is held at
most once among a bank's ways, fill buffer and victim buffers.

Way masks decide where a requester's misses allocate. The victim of a miss of
*r* in set *s* is chosen by a round-robin pointer kept for each set and
requester. Starting at the pointer, it is the first way that meets all of
these:

* it is in WAY_MASK[r],
* it is not the victim of another requester's miss, from that miss's lookup
  to 3 cycles after its last slot (its refill slot, or the slot that answers
  it),
* it is not the way that a lookup in the same set one cycle earlier would
  take as its victim, from its own pointer and way mask, whether that lookup
  hits, waits or misses. A lookup that finds no such way keeps none out.

Other requesters' writes never keep a way from being a victim. A victim that
holds a pending write, or that a write hit of a slot just ahead takes, counts
as dirty, and its victim read waits for a usable slot that starts 4 or more
cycles after the last write-back slot of the line. Each of those is written back in its owner's next usable
slot on the bank, long before the miss's last R beat, and no new write can
reach the line once the miss has taken it.

The pointer then moves to the way after the victim. Pointers are 0 after
reset, and an invalid way is not preferred. When no way qualifies, the miss
waits like an access that meets other work (see `Requests that meet`_).

A miss takes its victim out of the cache in its own lookup. The victim's
valid and dirty bits are cleared, and its tag and data stay in the array
until the refill overwrites them. From then on an access to the victim's line
misses. A dirty victim is read into a victim buffer after the last R beat and
written back from there.

Each bank has FILL_LINES fill entries and FILL_LINES victim buffers
(FILL_LINES is 2, within 1 to 4). A miss of *r* is offered to the scheduler
while a fill entry and a victim buffer are both free, whatever the state of
its victim, so the offers of one bank rise and fall together. The grant takes
a fill entry, and also a victim buffer when the victim is dirty. A granted
miss holds its fill entry until its refill is written, and its victim buffer
until the writeback's B response.

A miss that ends without a refill (an error beat, a memory reset before its
last beat, or a victim read that finds a double error) is answered with
rsp_error. It frees its fill entry and victim buffer before the slot that
answers it: with its last R beat after an error beat, when the bank sees the
memory reset (mem_abort) while the miss still waits for beats, and in the
victim-read slot that finds the double error. A dirty victim is then put
back, valid and dirty, as it was, because nothing could reach it while it was
invalid, and a lookup in any slot after the slot that puts it back hits the
line. A clean victim stays invalid.

Configuration registers
=======================

Configuration packets are writes on port 0 at address 16'hFFFF followed by
the offset below. req_wdata holds the data and req_wstrb is ignored. A packet
never reaches a bank, and is answered like a write, in cycle 8 of its slot,
with rsp_error set when it is refused. A refused packet changes nothing. The
registers can't be read back.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 16 24

   * - Offset
     - Register
     - Fields
     - Reset
     - Refused when
   * - 0x0000 + 8e (e 0 to 15)
     - SLOT_SHADOW[e]
     - for bank b: [4b+3] valid, [4b+2:4b] requester
     - default table
     - one requester is valid for two banks of the entry, or a commit is
       pending
   * - 0x0080
     - SLOT_COMMIT
     - none
     - none
     - the shadow table does not give every requester a valid slot on every
       bank
   * - 0x0100 + 8r (r 0 to 7)
     - WAY_MASK[r]
     - [7:0] ways that r allocates into
     - 1 << r
     - the mask is 0
   * - 0x0200 + 8r
     - BUDGET[r]
     - [7:0] grants per period
     - 8
     - the value is 0
   * - 0x0280
     - BUDGET_PERIOD
     - [15:0] cycles
     - 256
     - the value is 0
   * - 0x0300
     - ECC_INJECT
     - [0] single data bit, [1] double data bit, [2] tag parity,
       [7:4] bank mask
     - 0
     - never
   * - any other
     - none
     - none
     - none
     - always

A packet pops in a slot of requester 0 on the bank that its own address
names (req_addr[7:6]), and waits like an access when requester 0 has an
outstanding access on that bank. An accepted register write takes effect in
cycle 2 of the packet's slot. Unless the list below says otherwise, it is
therefore in force for everything that starts after its response, and for
work from its slot to its response the order is free.

* SLOT_SHADOW changes only the shadow table.
* An accepted SLOT_COMMIT makes the shadow the active table from the first
  cycle with counter 0 at or after cycle 5 of the commit's slot. A shadow
  write between the commit and the second cycle before that one is refused,
  so the checked table is the one applied, and one in the cycle just before
  it changes only the shadow.
* WAY_MASK applies to victims chosen by lookups in slots that start after the
  response. Lines already held outside the new mask stay and still hit.
* BUDGET[r] is loaded into the budget counter of *r* at the next reload.
  BUDGET_PERIOD lets the running period end and sets the length of the
  periods that follow.
* ECC_INJECT applies to refills in slots that start after the response, and
  to write hits looked up in slots that start two cycles before the packet's
  slot or later.

A table change moves owed work (write-backs, victim reads, refill writes) to
the slots that the requester owns in the new table. Every valid table gives
every requester a slot on every bank, so that work always finishes.

Scheduler and budgets
=====================

Each bank offers the scheduler two 8-bit vectors: the requesters with a miss
that may be granted (see `Cache`_) and the requesters with a dirty victim
waiting for its writeback. A writeback belongs to the requester whose miss
evicted the line. The offers reach the scheduler through a register, so it
sees each bank's offers one cycle after the bank shows them.

In each cycle the scheduler makes at most one grant:

#. It makes none while the memory side is not running (a memory reset and
   the FIFO handshake after it), in the 4 cycles after a writeback grant
   while its five flits are written, or while the core-to-mem FIFO, counting
   the flits already granted, would have fewer than 11 free entries (this
   check is registered). It makes none to a bank in the 4 cycles after a
   grant to that bank, because the grant and the bank's offers are
   registered on their way and the offers still show the entry just taken.
#. A writeback offer is always eligible. A miss offer is eligible while its
   requester has budget left.
#. It takes the first bank with an eligible offer, starting at the bank after
   the one granted last.
#. In that bank it grants a writeback if one is eligible, else a miss. Each
   bank has its own round-robin pointer for writebacks and one for misses,
   and the grant goes to the first eligible requester at or after the
   pointer, which then moves to the requester after it.
#. The grant charges 1 to its requester. A writeback granted when its
   requester's budget is 0 is not charged, and the counter stays at 0.

A miss grant writes one flit (the AR command) into the core-to-mem FIFO, and
a writeback grant five (the AW command and four W data beats) on consecutive
cycles. A grant therefore holds the scheduler for 1 cycle (miss) or 5 cycles
(writeback), and its bank for 5 cycles.

Every budget counter is loaded with BUDGET[r] at the same time, once every
BUDGET_PERIOD cycles. The scheduler's period starts 37 cycles before req_ready
rises after a core reset, so the first reload is in cycle 218 when the first
cycle of req_ready is cycle 0 (the cycle in which the slot counter is first
0). A grant in the reload cycle is charged to the new period. An
exhausted budget holds back only its own requester's misses. A writeback is
never held by a budget, because its victim buffer would otherwise block the
misses of every requester in that bank.

The per-bank pointers are needed for the bound below. A bank offers misses
only while it has a free fill entry and a free victim buffer, so with one
pointer shared by all banks
the grants on other banks could move it past a waiting requester each time
its bank is full, and that requester could wait without limit.

AXI manager
===========

The manager issues 4-beat INCR bursts of 16-byte beats at line addresses,
one AR for each granted miss and one AW with four W beats for each granted
writeback, in grant order. ARID is {bank, fill entry} and AWID is {bank,
victim entry}. No ID is reused before its last R beat or its B response, so
at most 4 x FILL_LINES reads and 4 x FILL_LINES writes are outstanding.

* AW is offered only once its four W flits are in the FIFO, and W beats are
  offered without waiting for AWREADY, so a subordinate that waits for WVALID
  before AWREADY does not stall.
* The flits leave the FIFO in order, so a read granted after a writeback
  leaves after that writeback's W beats.
* axi_rready and axi_bready are low while mem_rst_n is low, and stay low
  after it rises until the memory side runs, once the FIFO handshake of the
  reset has ended. From then on they are low only while the mem-to-core
  FIFOs lack room for a beat, which never happens in operation, because at
  most 4 x FILL_LINES reads of four beats are outstanding. While the memory
  side drops the R and B beats of a core reset, both are high. Both are also
  low during a core reset, from the last response of its outstanding
  transactions until the memory side runs again after the FIFO handshake. No
  transaction is open then.
* R beats of different IDs may interleave. Beats of one ID arrive in order.
* An R beat with a nonzero axi_rresp marks the whole refill as failed. The
  line is not installed and the miss is answered with rsp_error.
* A B response with a nonzero axi_bresp frees the victim buffer like an OKAY
  response. The line's data is lost and no response reports it.
* All VALID outputs are low while mem_rst_n is low, straight from the pin.

Every flit in the core-to-mem FIFO belongs to a miss that still holds a fill
entry or a writeback that still holds a victim buffer. It therefore holds at
most 4 x FILL_LINES x (1 + 5) = 24 x FILL_LINES flits (48 for FILL_LINES = 2),
and the 128-entry FIFO never holds back a grant.

Miss latency bound
==================

The miss bound of requester *r* on bank *b* is the longest time from cycle 0
of the slot whose lookup accepts the miss to its rsp_valid, with every other
requester at its worst. It uses only the table, FILL_LINES, the budget
settings of *r* and the worst-case figures of the DRAM controller.

The derivation rests on three facts. First, a bank's miss offers rise and
fall together for all requesters, because they depend only on the bank's
free fill entries and victim buffers, so the per-bank miss pointer can't pass
a waiting requester. Each other requester is therefore granted a miss on *b*
at most once before *r*, and *r* is among the first 8 grants on *b*. Second,
each grant needs a free fill entry and a free victim buffer, which FILL_LINES
pairs serve, so *r* is granted within ceil(8 / FILL_LINES) rounds, each the
longest time a pair is held plus the bank turns of its grants. Third, a bank
with an eligible offer waits at most for the grant in progress and one grant
of each other bank, and each of these holds the scheduler or the bank for at
most 5 cycles.

.. list-table:: Terms of the bound (core_clk cycles unless noted)
   :header-rows: 1
   :widths: 12 58 30

   * - Term
     - Meaning
     - Value
   * - F
     - FILL_LINES
     - 2
   * - S(r,b)
     - longest time from a slot of *r* on *b* to the next slot of *r* on *b*
       that starts at least 4 cycles later
     - 8 (default table)
   * - S
     - largest S over all requesters and banks
     - 8
   * - a
     - longest wait for READY on AR, AW or W, in mem_clk cycles
     - 1 when always ready
   * - d_R
     - DRAM controller's time from AR to the last R beat, in mem_clk cycles
     - its own figure
   * - d_B
     - DRAM controller's time from the last W beat to B, in mem_clk cycles
     - its own figure
   * - k
     - core_clk cycles per mem_clk cycle
     - 1.125 at 900 MHz
   * - Q
     - flits ahead of a grant's first flit in the FIFO, 24F - 1
     - 47
   * - V
     - wait for a bank's turn at the scheduler, 4 x 5
     - 20
   * - T_R
     - grant to the last R beat at the bank,
       10 + ceil(k (4 + (Q + 1) a + d_R))
     - 69 + 1.125 d_R
   * - T_B
     - writeback grant to the B response at the bank,
       14 + ceil(k (4 + (Q + 5) a + d_B))
     - 77 + 1.125 d_B
   * - H_F
     - fill entry held, T_R + 2S + 9
     - 94 + 1.125 d_R
   * - H_V
     - victim buffer held, T_R + S + 8 + F V + T_B + 2
     - 204 + 1.125 (d_R + d_B)
   * - R
     - one round, max(H_F, H_V) + 2 F V
     - 284 + 1.125 (d_R + d_B)

T_R counts 5 cycles from the grant decision to the flit in the FIFO (the
grant register, the bank's grant register, the bank's flit register and the
top's landing register). H_F ends when the bank's offer reaches the
scheduler, 8 cycles after the start of the refill slot, and H_V counts 7
cycles from the start of the victim-read slot to the writeback offer at the
scheduler (the line is held for the writeback only after all eight words have
passed their check, see `ECC and errors`_). The bound is then

   L(r,b) = 6 + ceil(8 / F) x R + T_R + 2 S(r,b) + 9

where 6 cycles take the miss from its slot to the scheduler, T_R brings the
line of *r*, and the victim read, refill write and response take the last
2 S(r,b) + 9 cycles. For FILL_LINES = 2 and the default table at 900 MHz:

   L = 583 + 5 T_R + 4 T_B = 1,236 + 5.625 d_R + 4.5 d_B core_clk cycles
   (about 1.37 us plus the DRAM controller's own latency)

with an AXI subordinate that is always ready (a = 1). Every requester has the
same bound, because every requester has the same slots. Other values, for
example FILL_LINES = 1 (1,433 + ...), an uneven table or a slower subordinate,
come from ``miss_bound`` in the reference model
(``python3 model/ordesa_llc.py --bound F d_R d_B``). The bound does not fall
steadily with FILL_LINES, because more fill entries also let more flits queue
ahead in the FIFO.

The bound holds while *r* has budget left. A miss that finds the budget of
*r* spent waits for the next reload, at most BUDGET_PERIOD cycles (256 after
reset) more. An access that meets another requester's miss, victim or
writeback of the same line first waits for that work, as given under
`Requests that meet`_, and the bound starts at its accepted lookup. The same
holds for a miss that finds no victim, which with way masks that do not
overlap (the reset values) never happens, because no other miss can take a
way of *r* and other requesters' writes do not hold a way back. A victim read
that waits for another requester's write-back is still ahead of the refill
slot in the bound, since that write-back comes within S + 4 cycles of the
lookup and the last R beat T_R cycles after the grant.
The bound at 870 MHz uses k = 1.0875 and is a little lower in cycles.

ECC and errors
==============

Each 64-bit data word has eight check bits of a Hsiao (72,64) SEC-DED code.
Byte *w* of the line's 64-bit check row, bits [8w+7:8w], holds the check
byte of word *w*. Each tag has a parity bit. A single-bit error in a word is
corrected on every read and the response is good, but the stored word keeps
its error, because reads do not write back. A double-bit error gives
rsp_error with rsp_data 0. A write into a word with a double error is refused
with rsp_error and leaves the word as it was, and a merge copies the check
bytes of the words it does not write, so their state is kept.

Data bit *i* has an 8-bit column in the check matrix. Columns 0 to 55 are the
56 bytes of weight 3 in increasing order (07, 0B, 0D, 0E, 13 and so on), and
columns 56 to 63 are the eight lowest bytes of weight 5 (1F, 2F, 37, 3B, 3D,
3E, 4F, 57). Check bit *j* is the XOR of the data bits whose column has
bit *j* set, which gives these masks over data bits [63:0]:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Check bit
     - Data mask
     - Check bit
     - Data mask
   * - 0
     - 64'hDF04_2258_44B1_2CB7
     - 4
     - 64'hBD42_1E04_3C0F_03F0
   * - 1
     - 64'hEF08_44A8_8952_555B
     - 5
     - 64'h3E83_E007_C00F_FC00
   * - 2
     - 64'hF710_8931_1264_9A6D
     - 6
     - 64'hC0FC_0007_FFF0_0000
   * - 3
     - 64'h7B21_11C2_2388_E38E
     - 7
     - 64'h00FF_FFF8_0000_0000

On a read, the syndrome is the recomputed check byte XOR the stored one. A
zero syndrome is a good word. A syndrome equal to a data column flips that
data bit. A syndrome of weight 1 is an error in the check byte, and the data
is good. Every other syndrome is uncorrectable and is treated as a double
error.

The ECC_INJECT register lets a safety self-test plant errors in the banks
named by its bank mask. While a data bit of the mode is set, every data word
written into the array (the word of a write hit, and all eight words of a
refill) is stored with bit 0 (single) or bits 0 and 1 (double) inverted,
under the check byte of the true data. While the tag parity bit is set, every
refilled tag is stored with its parity bit inverted. Software sets the mode,
writes, and clears it.

A write hit's word takes the mode that its bank holds in cycle 5 of its
lookup slot, when the error is planted as the word is merged into the
pending-write entries. A bank holds a new mode from cycle 3 of the packet's
slot. A lookup that reads the word through an entry sees it as it will be
stored, and the write-back stores it so even when the mode has changed in
between. A write hit looked up three or more cycles before a packet's slot
keeps the old mode, even when it is written back after the response. A
refill takes the mode of its refill slot.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - read of a word with a single error
     - corrected data, rsp_error 0, the stored error stays
   * - read of a word with a double error
     - rsp_error 1, rsp_data 0, line kept
   * - write into a word with a single error
     - merged with the corrected word, stored without error
   * - write into a word with a double error
     - rsp_error 1, nothing written
   * - lookup in a set with a clean way whose tag parity is wrong
     - the way is invalidated and the lookup goes on as if it had missed
       there, so the line is fetched again from memory, which holds its data
   * - lookup in a set with a dirty way whose tag parity is wrong
     - the way stays valid and dirty, never hits, is never a victim and is
       never written back. A lookup in the set that hits another way goes on
       normally. Every other lookup in the set is answered with rsp_error 1
       and changes nothing, because the lost line's address is unknown and
       any miss there may be an access to it. This lasts until a core reset
   * - refill with an error beat
     - not installed, rsp_error 1
   * - victim read of a line with single errors
     - each word written to memory corrected
   * - victim read of a line with a double error in any word
     - the eviction is cancelled. The victim is put back valid and dirty,
       no writeback is made, the fill entry and victim buffer are freed and
       the refill is dropped, and the miss is answered with rsp_error 1 in
       the next usable slot. A later read of the bad word gives rsp_error 1.
       The line stays until a core reset, so a requester whose only way in
       the set holds it gets rsp_error 1 on every miss there
   * - writeback with a B error
     - line lost, no response reports it
   * - memory domain reset with a miss outstanding
     - rsp_error 1 (see `Reset of one domain`_)

Requests that meet
==================

Accesses to one bank take effect in the order of their slots. A write hit
takes effect in its lookup, when it is merged into its own pending-write
entry and into every other pending-write entry of the same line, and a miss
in its refill slot. Every lookup reads through the pending-write entries of
its line, so write-back order never shows. A refill's tag write also updates
the copy of the other way's tag that every other miss in the same tag word
holds, including a miss whose lookup is one cycle behind, so a refill never
puts back a stale tag.

Some accesses must wait for another requester's work on the same line. Such
an access keeps its place in the request register, gives no response and
changes nothing. Its whole lookup is repeated in each usable slot of its
requester on the bank, where it can hit, miss or wait again. An access that
misses waits while any of these holds:

* another requester's miss of the same line is outstanding, from that miss's
  lookup to 2 cycles after its last slot (its refill slot, or the slot that
  answers it with rsp_error),
* another requester's miss holds the line as its dirty victim and has not
  yet read it into a victim buffer,
* a victim buffer holds the line, from the victim read to the writeback's B
  response,
* no way qualifies as its victim (see `Cache`_).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two requesters read one line in one bank
     - each is served in its own slot, in slot order
   * - a write and a read of one word from two requesters
     - a read in a slot after the write's effect returns the new data, a
       read before it the old data
   * - two writes to one line, different words
     - both kept, in either write-back order
   * - two writes to one word
     - bytes merged, the later slot's bytes win where both write
   * - a miss on a line that is being written back
     - waits until the writeback's B response, then misses and is offered,
       and the refill reads the written data
   * - an access to a line chosen as another miss's victim
     - misses from that miss's lookup on. A clean line is fetched again at
       once. A dirty line is waited for until it has been read into a victim
       buffer, written back and its B response received, and is then fetched
       again
   * - an access to a line that is being filled for another requester
     - waits until that miss's refill slot, then hits in its next usable
       slot, or, when the refill failed, misses anew in a usable slot that
       starts 3 or more cycles after the slot that answers that miss
   * - two misses in one set whose way masks overlap
     - never hold the same way at once
   * - a miss whose victim holds another requester's pending write
     - takes the victim at once, which counts as dirty. The victim read
       waits until the pending writes of the line are written back, so the
       writeback carries their data
   * - a configuration change in mid-traffic
     - takes effect as given under `Configuration registers`_, and the order
       against work from the packet's slot to its response is free
   * - responses of one requester on different banks
     - any order, told apart by the tag
   * - accesses of one requester to one bank
     - in request order

Reset of one domain
===================

A reset of either domain alone clears both halves of both FIFOs, through a
request and acknowledge synchronized each way.

**Core reset alone.** req_ready falls in the cycle core_rst_n falls. The
memory side finishes every AXI burst it has started (AW is offered only with
its W flits in the FIFO, so their data is there), accepts and drops the R and
B beats of every outstanding transaction, and then both sides clear their
pointers. The core side stays in reset until that handshake ends. Each bank
then writes all 32 tag words, clears its valid and dirty bits and raises
bank_ready, and req_ready rises when all four banks are ready. All cached
data, including dirty lines, is lost, and the configuration registers, slot
counter and budgets return to their reset values. An access in the first
cycle after req_ready rises is served normally (it misses).

**Memory reset alone.** All AXI VALID outputs fall in the cycle mem_rst_n
falls. Inside, while the memory domain is in reset, each bank answers every
granted miss whose last R beat has not arrived with rsp_error in its
requester's next usable slot on that bank, frees its fill entry and puts its
dirty victim back. It frees every victim buffer waiting for a B response
(that line is lost, and a later read returns what the memory holds). A miss
whose last beat arrived before the reset completes normally, and a dirty
victim not yet granted is written back after the reset. Flits written into
the core-to-mem FIFO during the reset are dropped, and the scheduler makes no
grant. Misses not yet granted keep waiting, hits and write hits go on, and
the ports keep accepting requests.

The memory side stops the scheduler and the refill delivery within 3 mem_clk
cycles and then 3 core_clk cycles of mem_rst_n falling (up to 6.4 core_clk
cycles at 900 MHz), because the reset crosses two synchronizer flops and a
state register on mem_clk, then two synchronizer flops and the run register
on core_clk. The banks see the reset 2 cycles later and for at least 16
cycles. The memory domain runs again only after
every bank has answered its granted misses and freed its victim buffers, and
the FIFO handshake has emptied both FIFOs, so no late R beat can reach a
reused fill entry. The DRAM controller
shares mem_rst_n, so transactions that are abandoned there are legal.

Figures the testbench measures
==============================

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Measured by
   * - read-hit latency from cycle 0 of the slot
     - 8 cycles, bound 10
     - every run, FIGURE hit_latency
   * - bank accesses per 1,000 cycles, default table, read hits
     - at least 3,900 (4,000 at most)
     - workload run, FIGURE accesses_per_kcycle
   * - write-hit response
     - cycle 8 of the second slot (16 cycles with the default table)
     - random and collisions runs
   * - miss bound, FILL_LINES = 2, default table
     - 1,236 + 5.625 d_R + 4.5 d_B cycles
     - miss_backpressure run
