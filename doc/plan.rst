===============
Ordesa-LLC plan
===============

Ordesa-LLC is the shared last-level cache and TDMA interconnect of a
multicore safety controller, built in ASAP7. Six lockstep core pairs and two
DMA masters reach the DRAM controller through it. A static slot table gives
each requester its own cycles on each of four cache banks, way masks keep
each requester's lines in its own ways, and a memory request scheduler holds
each requester to a budget of DRAM grants. The latency of an access then
depends only on the table and on the requester's own traffic.

The TDMA schedule with unequal slots follows "Time-predictable
Chip-Multiprocessor Design" (Schoeberl), section IV: a requester's share is
the number of slots it owns. Way partitioning per requester and the bounded
request scheduling follow "MERASA: Multicore Execution of Hard Real-Time
Applications Supporting Analyzability", section "General MERASA multicore".

This plan is the specification of the implementation: its levels, clocks,
floorplan and budgets. What you see at the ports and registers, with every
timing and ordering rule, is in the Ordesa-LLC interface specification.
Figures marked as estimates rest on SRAM views that are typical only, or on
counts made before synthesis.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 12 28 12

   * - Level
     - Module and instances
     - Cells (synthesized)
     - Cells (routed)
     - SRAMs
     - Layers
   * - top
     - ordesa_llc
     - 17,224
     - 42,164
     - 8 fakeregfile_64x64, 4 fakeregfile_128x64
     - M1 to M7
   * - bank partition
     - llc_bank, as u_bank0 to u_bank3
     - 25,731 each
     - 34,128 each
     - 4 fakeram_256x128, 1 fakeram_256x64, 4 fakeram_32x46
     - M1 to M6

Cells are standard cells without the SRAMs, taps and fill. Synthesis gives
120,148 cells and 48 SRAMs in all, against about 109,000 cells planned as
placed. About 6,300 of the synthesized cells are the victim buffers' word
checks, added after the second review of the plan. The routed layouts of
commit 610c1d1 hold 178,676 cells. In the layouts of commit 9efee14, which
held 179,014, over half of the 59,828 cells added was hold repair at the fast corner, into the SRAMs and register
files with their 50 ps hold, along the scan chains and behind inputs with no
minimum delay, and most of the rest buffers the top's long nets, among them
about 6,000 cures for crosstalk noise. No limit asks for those, but the
flow keeps them, because without them the top lost 18 ps of setup slack
(runs/cell_growth.rst). The top's count is taken with the bank as a black
box. The bank is a hardened block, placed four times. Its RTL stays in the
top's design description, and the top reads the LEF, Liberty and GDS of the
bank's own run. The sign-off configurations are signoff/ordesa_llc.toml and
signoff/llc_bank.toml, each including its locked limits file. Both levels have
the modes func and shift.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Name
     - Value
     - Use
   * - core_clk
     - 870 MHz (1.149 ns) at netlist freeze, 900 MHz (1.111 ns) after
       the ECO
     - requester ports, banks, scheduler, core half of the FIFOs
   * - mem_clk
     - 800 MHz (1.25 ns), asynchronous
     - AXI manager and memory half of the FIFOs
   * - core_rst_n, mem_rst_n
     - active low, asynchronous at the pins
     - one for each domain
   * - mode func
     - scan_en = 0
     - both clocks at their own periods
   * - mode shift
     - scan_en = 1
     - both clocks at 100 MHz (10 ns)

Setup uncertainty is 3% of each period (34.5 ps at 870 MHz, 33.3 ps at
900 MHz, 37.5 ps on mem_clk, 300 ps in shift), and hold uncertainty is 8 ps.
Timing carries 5% OCV on cells and nets and 10% on the SRAMs, whose views are
typical only.

ASAP7 scan flops have no asynchronous reset, so every flop resets
synchronously. Each reset pin goes through a two-flop synchronizer clocked by
its own domain. The bank gets the synchronized core reset on its port
core_rst_n through a pipelined reset tree. req_ready and the AXI VALID
outputs are also forced low straight from their domain's reset pin, so
nothing is accepted or offered before the synchronizer has caught up.

Units
=====

Top (ordesa_llc):

* Requester port, eight times: handshake, queue control, a fakeregfile_64x64
  queue, a head register with one whole request (about 110 bits) and the
  response register. Next cycle's table entry is registered beside each
  queue control, with the queue's own outstanding flags.
* Slot table: 16 active and 16 shadow entries, with a free-running counter
  read one cycle ahead. The current entry also goes to each bank.
* Request crossbar 8x4 and response crossbar 4x8, selected by the registered
  grants and by the same grants delayed by the bank latency.
* Configuration block on port 0.
* Memory request scheduler with a register that lands the banks' offers,
  eight budget counters, a bank pointer, a writeback pointer and a miss
  pointer for each bank, and a history of the last four grants, placed with
  the core side of the FIFOs in the south strip.
* Two two-clock FIFOs, each a pair of fakeregfile_128x64 side by side (128
  bits by 128 entries), with Gray-coded pointers through synchronizers.
  R and B IDs and responses travel in a small flop FIFO beside the
  mem-to-core pair.
* AXI manager on mem_clk.

Bank (llc_bank):

* Input stage and tag lookup in four fakeram_32x46 (two ways of tag and
  parity per 46-bit word), with valid and dirty bits in flops
  (8 x 32 x 2), so that only refills write tag words.
* Data array of four fakeram_256x128 (row = {set, way}, one 128-bit quarter
  of every line each) and one fakeram_256x64 holding each line's eight
  check bytes. A line is read or written whole in one access.
* SEC-DED (72,64) per word, and a round-robin replacement pointer per set
  and requester (8 x 32 x 3 flops).
* One request register and one pending-write entry (merged 128-bit data row,
  64-bit check row and its place) per requester.
* FILL_LINES fill entries and FILL_LINES victim buffers, with FILL_LINES = 2
  (see `Set from the first synthesis and global route`_).

Bank boundary
=============

The bank samples the slot and request at edge E, which is the slot start
plus 2. Its outcome report is loaded at E+2 and its response at E+4. The top
lands the response at E+5 and loads the port register at E+6, the slot start
plus 8. Every bank input goes to a flop or an SRAM pin through at most one
gate, and every output comes from a flop. That includes core_rst_n, which
the bank registers at its boundary, so a bank enters and leaves reset one
cycle after its core_rst_n port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, core_rst_n, scan_en
     - in
     - 1
     - clock, synchronized reset, scan enable
   * - scan_in, scan_out
     - in, out
     - 4
     - four chains
   * - bank_ready
     - out
     - 1
     - 0 from reset until the 32-word tag sweep is done
   * - cfg_way_mask
     - in
     - 64
     - [8r+7:8r] ways that requester r allocates into
   * - cfg_inject
     - in
     - 3
     - single, double and tag parity injection for this bank
   * - slot_valid, slot_owner
     - in
     - 1, 3
     - this cycle's slot on this bank and its requester
   * - req_valid, req_write
     - in
     - 1
     - a new access of slot_owner, and its direction
   * - req_addr, req_wdata, req_wstrb, req_tag
     - in
     - 29, 64, 8, 4
     - byte address [31:3], data, strobes, tag
   * - hit_valid, hit_owner
     - out
     - 1, 3
     - outcome report at E+2: the access was a read hit and is finished
   * - rsp_valid, rsp_owner, rsp_error, rsp_data, rsp_tag
     - out
     - 1, 3, 1, 64, 4
     - response at E+4, only in a slot of rsp_owner
   * - miss_offer
     - out
     - 8
     - bit r: r has a miss waiting, and a fill entry and a victim buffer are
       free
   * - wb_offer
     - out
     - 8
     - bit r: a dirty victim of a miss of r waits to be written back
   * - mem_grant, mem_grant_write, mem_grant_owner
     - in
     - 1, 1, 3
     - one-cycle grant of the miss or writeback of a requester
   * - mem_flit_valid, mem_flit
     - out
     - 1, 128
     - from edge G+1 on consecutive cycles: 1 flit for a miss, 5 for a
       writeback
   * - fill_valid, fill_entry, fill_data, fill_last, fill_error
     - in
     - 1, 2, 128, 1, 1
     - one R beat for this bank
   * - wb_done_valid, wb_done_entry, wb_done_error
     - in
     - 1, 2, 1
     - one B response for this bank
   * - mem_abort
     - in
     - 1
     - the memory domain is in reset (synchronized level)

A command flit has the kind in [127:126] (2'b01 AR, 2'b10 AW), the ID
{bank, entry} in [125:122] and the line address in [31:0], with all other
bits 0. The four W data flits follow an AW flit in beat order.

Read-hit pipeline
=================

The bank latency is fixed, the same for the far bank as for the near one, so
the response crossbar can use the grants delayed by a constant. The table
shows the register that ends each cycle of the read hit.

.. list-table::
   :header-rows: 1
   :widths: 8 14 44 34

   * - Cycle
     - Place
     - Path
     - Loaded at the end
   * - 0
     - top
     - queue head through the request crossbar
     - crossbar output register
   * - 1
     - top to bank
     - boundary wire, up to 350 um
     - bank input register (edge E)
   * - 2
     - bank
     - tag macro address
     - tag macros clocked
   * - 3
     - bank
     - tag and parity compare, way select (critical loop 3)
     - data and check-bit macros clocked, outcome report (E+2)
   * - 4
     - bank
     - data macro outputs, word select
     - word register
   * - 5
     - bank
     - SEC-DED check and correction
     - bank response register (E+4)
   * - 6
     - bank to top
     - boundary wire, up to 350 um
     - top landing register (E+5)
   * - 7
     - top
     - response crossbar
     - port register (E+6)
   * - 8
     - port
     - rsp_valid shown
     - none

A read hit is shown in cycle 8, which leaves two cycles of the 10-cycle bound
for wire or ECC stages that layout may call for.

Critical loops
==============

Three loops must close in one cycle, because a stage in any of them breaks
the slot bound. Long paths are cut elsewhere.

#. Queue pop: head bank match, outstanding check, pop, read pointer
   increment and the queue macro's read address pins. The registered next
   entry and the flags beside each queue control keep this loop local to its
   port, away from the table at the centre.
#. Scheduler: budget check, eligible select, bank and requester pick, and
   the budget and pointer update, over eight counters and the 4 x 8 landed
   offer bits of each kind. The offers are landed in a register and the FIFO
   room check is registered, so neither is in the loop. Because the landed
   offers are a cycle late, a bank is not granted again in the 4 cycles after
   a grant to it. The scheduler is placed beside the core-to-mem FIFO in the
   south strip.
#. Bank lookup: tag macro outputs, eight comparators with parity, way select
   and the data macros' address pins.

Floorplan
=========

Bank outline
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.00
     - 4
     - 5,617.9
   * - fakeram_256x64
     - 16.72 x 42.00
     - 1
     - 702.2
   * - fakeram_32x46
     - 6.08 x 11.20
     - 4
     - 272.4
   * - total
     -
     - 9
     - 6,592.5

Synthesis of the bank gives 25,731 cells besides the nine SRAMs, 8,112 of
them flops, with about 4,384 um2 of cell area. Routed, the bank holds 34,128
cells without taps and fill. At 53% starting utilization
(synthesized cells plus macros over the core area, as the project's own
script measures it) the netlist at RTL freeze needed a core of about
10,946 / 0.53 = 20,650 um2. The core width was kept when the RTL was later
repaired, and the repaired netlist's 10,976 um2 fill it to 53.1%. The
eight word checks of the victim buffer (see the interface specification,
section ECC and errors) account for about 1,600 of those cells.

The height is set by two stacked 84 um data macros with a 3.5 um channel
above and below and two rows (0.54 um) between them, 175.77 um on the
0.27 um rows, so utilization sets only the width. Abutted, the upper macro's
lowest pin stood 48 nm from the lower macro's M4 obstruction, inside the
72 nm that wide metal needs. The core is 117.504 x 175.770 um on the
0.054 um site grid, and the die, with a 1.08 um margin on every edge, is
119.664 x 177.930 um. The repaired netlist starts at 53.1%, is at 57.0%
placed, and at 59.9% after the tree and repairs.

Two data macros stand on each of the west and east edges, and the east pair
is mirrored so that the pins of all four (left edge, M4) face the central
datapath, which is 81 um wide between them. The check-bit macro and the four
tag macros sit in the middle near the north edge, close to the input stage.
Request, response, clock, reset, scan and configuration pins are on the north
edge, and the memory-side pins on the west half of the south edge. Supply
pins are M6 straps.

Top outline
-----------

The top is an L inside a box of 381.186 x 527.850 um, with the southeast
quarter (x > 188.838 um, y < 262.710 um) cut away for the DRAM controller.
Three bank dies, two 10 um channels and a 1.08 um margin on each side set the
width, 3 x 119.664 + 2 x 10 + 2 x 1.08 = 381.2 um. The west column sets the
height: the 100 um south strip, u_bank3, a 10 um channel, u_bank0, the 60 um
band and the margins, 527.85 um on the rows. The east column matches it with
the notch, the 25 um strip under u_bank2, a bank and the band. Places below
are rounded to 0.1 um.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Region
     - Place (um)
     - Contents
   * - north band
     - full width, y 466.8 to 527.9
     - requester pins, the 8 queue macros (each under its port's pins),
       port logic, slot table and arbiter at the centre, both crossbars
   * - upper bank row
     - y 288.9 to 466.8
     - u_bank0, u_bank1, u_bank2 at x = 1.1, 130.8, 260.4, all R0
   * - lower bank
     - x 1.1 to 120.8, y 101.0 to 278.9
     - u_bank3, R0
   * - south strip
     - x 0 to 188.8, y 0 to 101.0
     - both FIFO pairs, AXI manager, the mem_clk domain, and a placement
       region at x 1.1 to 61.1, y 1.1 to 85.0 (under u_bank3's memory pins)
       for the scheduler, its flit merge and the core side of the FIFOs
   * - strip beside the notch
     - x 130.8 to 188.8, y 101.0 to 288.9
     - u_bank1's and u_bank2's memory sides, going down to the south strip
   * - strip under u_bank2
     - x 188.8 to 381.2, y 262.7 to 288.9
     - u_bank2's memory side, AW and AR

The box is 201,209 um2, the notch 50,532 um2 and the L 150,677 um2. The four
bank dies take 85,167 um2, so the top owns 65,510 um2 (43%), because four
equal partitions do not tile three quadrants. The top's 17,224 synthesized
cells (42,164 routed) and 12 macros fill only a small part of that, so the
top is sized by its wiring, not by its cells.

Each micron added to the band or to the strip under u_bank2 adds two to the
box's height, because the notch is half the height. Both heights were
therefore settled at the first global route, below.

Channels and strips
-------------------

M7 runs north-south over the partitions. It carries u_bank3's request and
response buses from the band over u_bank0, and u_bank0's memory-side buses
over u_bank3 to the south strip, with the vias dropping in the 10 um channel
between the two banks. East-west wiring uses only the band and the strips,
on M4 (0.048 um pitch) and M6 (0.064 um pitch). Usable tracks below allow
about 14% for the supply stripes.

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 20 22

   * - Region
     - Width (um)
     - Tracks, raw and usable
     - Nets at the worst cut
     - Use
   * - north band
     - 60
     - 2,187 and 1,880 (M4, M6)
     - about 1,240
     - 66%
   * - strip under u_bank2
     - 25
     - 910 and 780 (M4, M6)
     - about 400
     - 51%
   * - M7 over u_bank0
     - 115
     - 1,797 and 1,545
     - about 330
     - 21%
   * - M7 over u_bank3
     - 115
     - 1,797 and 1,545
     - about 290
     - 19%
   * - channels between banks
     - 10
     - 364 (M4, M6) or 364 (M5, M7)
     - via drops, clock, reset, supply
     - low

The band's worst cut lies beside the arbiter. It is crossed by four ports'
head registers and responses (4 x 110 and 4 x 70 nets) and by the buses of
u_bank0 and u_bank3 with their configuration (about 520 nets). The strip
under u_bank2 carries u_bank2's memory side (about 300 nets) and AW and AR
(about 100), and W stays off it, on the notch's west edge.

The first global route of the top, on the bank's placed abstract, settled
these sizes. With the scheduler placed by wire length alone, at the mouth of
the channel between u_bank0 and u_bank3, u_bank0's memory buses ran along
that channel and the router reported 2,283 tracks of overflow, 2,257 of them
in that channel. The placement region in the south strip under u_bank3's
memory pins, and a placement blockage in the channel east of those pins,
bring the overflow to 25 tracks. With the routed bank's final pins the
channel overflowed again (709 tracks), because cells left over the banks by
the placer, bank 3's crossbar registers in the middle of the band and the
fill-data trees all pulled bank-crossing nets into the channel. Four
placement rules keep those nets straight over the partitions on M7:

* bank 0's and bank 3's crossbar registers are held in the band above
  u_bank0 (x 1.1 to 118.9 um, y 465.8 to 495.7 um),
* the fill data of u_bank0 and u_bank3 is split by a row of buffers just
  under u_bank3 (x 31.1 to 65.1 um, y 89.1 to 99.9 um),
* cells that global placement leaves over a bank are moved to the nearer of
  its north and south edges before legalization,
* every net that crosses a bank north to south gets one strong driver, and
  the channel's placement blockage starts east of u_bank3's north pins
  (x 84.7 um).

The channel then has no overflow, and 61 tracks remain in spots of one or
two tracks around port 3's queue macro in the band. The record of these runs
is runs/top_first_global_route.rst.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Region
     - Size (um)
     - Result
     - Decision
   * - north band
     - 60
     - at most 34% of any layer, 61 tracks of overflow in spots around
       port 3's queue macro
     - kept at 60 um, since the spots come from placement, not height
   * - strip under u_bank2
     - 25
     - at most 18% of any layer
     - kept at 25 um (18 um would also route, and is left to the DRAM
       controller's outline)
   * - channels between banks
     - 10
     - no overflow after the placement rules above
     - kept at 10 um

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Group
     - Pins
     - Edge and length
     - Placement
   * - requester ports 0 to 7
     - 1,448
     - north, 365 um
     - in port order, each port (181 pins) above its queue macro, on M5
       and M7
   * - AW and AR
     - 102
     - notch north, 183 um
     - beside the strip under u_bank2
   * - W, R and B
     - 292
     - notch west, 260 um
     - beside the FIFO pairs, on M4 and M6
   * - clocks, resets, scan
     - 47
     - west
     - core_clk within the band's height, mem_clk within the south strip's

Timing budgets
==============

Bank ports are registered on the bank side. Their budgets are 65% of the
period outside the bank and 35% inside. The RTL and floorplan aim at
900 MHz, because after the freeze only the ECO's sizing and buffering (at
most 4% of each level's instances) can close the step from 870 MHz. Placed
slow-corner timing is judged against 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Budget (ps)
     - 870 MHz
     - 900 MHz
   * - period
     - 1,149
     - 1,111
   * - setup uncertainty, 3%
     - 34
     - 33
   * - bank port, inside (35%)
     - 402
     - 389
   * - bank port, outside (65%)
     - 747
     - 722
   * - requester port, inside after 500 ps outside
     - 615
     - 578
   * - AXI port, inside after 450 ps outside (mem_clk)
     - 762
     - 762

Outside the bank, the top has about 720 ps at 900 MHz for its launching
flop, the last crossbar stage and up to 350 um of buffered wire (u_bank3's
north pins are about 320 um from the arbiter, and u_bank2's memory side
about 350 um from the FIFOs). With about 60 ps of clock-to-output and 150 ps
for the crossbar stage (estimates at the slow corner), that leaves about
1.4 ps per micron of wire.

Clock tree
==========

core_clk enters at the west edge within the band's height. Its tree allows
for the banks' insertion delay from their Liberty views, and the SRAM clock
pins hang on the register tree rather than on a tree of their own. mem_clk
enters within the south strip's height and has a small tree in the memory
region. The two clocks meet only at the FIFO synchronizers.

Power grid and IR drop
======================

Each bank has M5 and M6 stripes, with M5 over the SRAMs' M4 supply pins, and
M6 supply pins. The top has M7 straps across the L that join the banks' M6
pins, and M5 and M6 stripes of its own. Because a bank's cells see the top's
drop at the bank's pins plus the bank's own, the 3% per rail is shared out as
1% inside the bank and 2% at the top.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Grid
     - Width (um)
     - Pitch (um)
     - Purpose
   * - bank M5 stripes
     - 0.12
     - 5.4
     - rails to M6 over the cells
   * - bank M6 pins
     - 0.288
     - 2.7
     - the bank's supply pins, fed where the top's M7 crosses them
   * - bank M5 over the data and check macros
     - 0.312
     - 2.7
     - the macros' M4 pins to M6
   * - bank M5 over the tag macros
     - 0.312
     - 1.35
     - as above, for the spine's macros, farthest from the feeds
   * - top M5 and M6
     - 0.12, 0.288
     - 5.4
     - the top's own cells
   * - top M7 straps
     - 0.544
     - 10.8
     - the top's supply pins, across the banks

The bank's drop is judged with it fed where the top's M7 straps cross its
M6 pins at u_bank0's place, and the top's with it fed where chip straps,
21.6 um apart for each rail, cross its M7 straps. scripts/power_sources.py
writes both sets of feed points from the top's floorplan. With M6 pins at
5.4 um and 0.12 um stripes over the macros, the tag macros dropped 2.3%,
most of it along M6 to the nearest feed and through the single cuts onto
M5.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 18 18

   * - Macro
     - Power (mW)
     - Level
     - Count
     - Total (mW)
   * - fakeram_256x128
     - 4.0
     - bank
     - 4
     - 16.0
   * - fakeram_256x64
     - 2.5
     - bank
     - 1
     - 2.5
   * - fakeram_32x46
     - 0.8
     - bank
     - 4
     - 3.2
   * - fakeregfile_64x64
     - 1.2
     - top
     - 8
     - 9.6
   * - fakeregfile_128x64
     - 1.6
     - top
     - 4
     - 6.4

That is 21.7 mW of macros in each bank and 16.0 mW in the top's own area,
102.8 mW in all. Cell power comes from the workload run's activity, and
every power and IR figure is an estimate.

Cells and scan
==============

SLVT cells are at most 35% of the cells of each level, at 870 MHz and after
the ECO. Sign-off has no figure for it, so the project's own script counts it
per level. Clock gates are ICGx1 behind a wrapper, with their test enable on
scan_en.

Flops are swapped for scan flops after the floorplan, and chains are
stitched by location after global placement. No chain crosses a clock
domain, so there are no lockup latches, and no chain ends on the first stage
of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Chains
     - scan_in bits
     - Domain
     - Flops
   * - top, 5
     - [3:0] and [4]
     - core_clk, and mem_clk on [4]
     - 4,893 in all
   * - each bank, 4
     - [8:5], [12:9], [16:13], [20:17]
     - core_clk
     - about 1,980 each

The longest chain, in a bank, shifts in about 20 us at 100 MHz.

Verification
============

The specification (this plan and the interface specification) and the
reference model (model/ordesa_llc.py) come before the RTL. The model's
self-test runs with ``python3 model/ordesa_llc.py --self-test``, and
``--bound`` prints the terms of the miss bound. Two Murphi models check the
protocols before the bank's RTL is written: the messages between bank,
scheduler and AXI, and the bank pipeline cycle by cycle, at two requesters,
two lines of one set and the smallest fill buffer. Each counterexample becomes
a testbench case in tests/cases, written as a description with its expected
outcome and run as a directed phase of one of the bench runs.

``make model`` runs both models outside CI (the checker needs the Debian
package rumur, and its C is compiled with -O2 -mcx16). Each checker has a
limit of 300 s, and a time-out, an error, a deadlock or a missing verdict
fails the target. The whole target takes about 80 s with generation and
compilation, at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Model
     - States
     - Rules fired
     - Time
   * - model/bank_messages.m
     - 516,630
     - 2,090,298
     - 11 s
   * - model/bank_pipeline.m
     - 2,729,260
     - 8,041,244
     - 57 s

The message model covers the bank, the memory request scheduler and the AXI
side: miss offers and grants, AR and R beats with error responses, writeback
offers and grants, AW and W, B responses, and the abort on a memory reset. A
message that a state does not expect is an error. The pipeline model covers
the bank pipeline cycle by cycle, with its tag word, valid and dirty flops,
request registers, pending-write entries, fill entry, victim buffer and
replacement pointers. Both check that a line is held at most once among the
ways, fill buffer and victim buffers, that dirty data is lost only through a
memory reset or a B error, that a read returns the last write to its word in
the bank's lookup order, that a tag word never loses the other way's tag,
that a requester's accesses to a bank complete in order, and that every
access can still be answered when slots, scheduler and AXI are fair. The
pipeline model also checks that a pending write keeps its line dirty until it
is written back, and that with way masks that do not overlap a miss always
finds a victim at its lookup.

The rules they established are in the interface specification (Cache, Requests
that meet, Scheduler and budgets, Reset of one domain): the victim invalidated
at the miss's own lookup, the accesses that wait and repeat their lookup, the
4-cycle spacing of a requester's work, the victim with another requester's
pending write, which is taken as dirty and whose victim read waits for that
write-back, the refill's update of waiting tag copies in the same cycle, the
restored dirty victim of a failed miss, the scheduler's pause after a grant to
a bank, and the memory reset that ends only after the banks have answered
their granted misses. Each check was seen to fail with the rule that it covers
taken out of the model.

What the models leave out:

* Both use two requesters, one set with two ways in one tag word, two lines,
  one fill entry and one victim buffer, and two-word lines whose values
  follow a data-independence argument (one marked write per run). So
  FILL_LINES above 1, ID routing and R interleaving across IDs are not
  covered.
* The message model has one read and one write outstanding on AXI, one
  grant in flight, no budgets and no round robin, no core reset, and a
  memory reset as a single event (the synchronizers and the FIFO handshake
  are abstracted). It offers a miss with a victim buffer free only for a
  dirty victim, a weaker rule than the RTL's, so its states include the
  RTL's.
* A three-line variant of the message model is needed to show a miss
  granted without an offer after a write hit made a clean victim dirty. It
  takes over 20 million states and is not run by ``make model``.
* The pipeline model has no error responses or resets. It treats grants,
  fills and write responses as single events between cycles, and lets any
  requester use any cycle as a slot.
* Neither covers ECC, tag parity, byte strobes, configuration changes or
  time bounds. The liveness check says that every access can still finish,
  not how soon. These are covered by the testbench runs and by the miss
  bound in the interface specification.

The self-checking testbench is written from the specification, and tests the
bank where it stands. Its runs are workload, random, miss_backpressure,
collisions, config_midtraffic, ecc_inject, core_reset and mem_reset. The
locked goals are a read-hit latency of at most 10 cycles and at least 3,900
bank accesses per 1,000 cycles.

Set from the first synthesis and global route
=============================================

FILL_LINES is 2. The requirements let it take 1 to 4 and ask for the value
that brings the bank nearest 23,000 cells. Trial synthesis of the bank at the
slow corner against 1.111 ns, before the victim buffers' word checks, gave
these counts, the nine SRAMs included:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - FILL_LINES
     - Cells
     - Distance from 23,000
   * - 1
     - 21,354
     - 1,646 under
   * - 2
     - 23,912
     - 912 over

With the word checks, the bank synthesizes to 25,731 cells and the nine
SRAMs, and its routed layout holds 34,128 cells (see `Levels`_).

The miss bound in the interface specification uses FILL_LINES = 2. When you
change it, run ``python3 model/ordesa_llc.py --bound F 0 0`` and carry the new
bound into the interface specification (section Miss latency bound).

The bank outline followed from the synthesized area at RTL freeze and has
been kept since (see `Bank outline`_), and the band's and strips' sizes
came from the first global route (see `Channels and strips`_). These are the placed results so far. The timing
figures rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Top
   * - core or die (um)
     - core 117.504 x 175.770, die 119.664 x 177.930
     - box 381.186 x 527.850, L-shaped
   * - utilization, start and placed
     - 53.1% and 57.0%
     - not applicable
   * - scan chains
     - 4 of about 1,980 flops
     - 5, with 4,893 flops
   * - placed setup WNS at 1.111 ns, ideal clocks (estimate)
     - about +60 ps
     - -22 ps after setup repair

Clock trees, detailed routing, the routed bank's views and the 900 MHz ECO
have not been run yet.
