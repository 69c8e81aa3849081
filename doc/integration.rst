=============================
Ordesa-LLC integration notes
=============================

Ordesa-LLC is delivered as one hardened block, ordesa_llc, an L-shaped
macro of 381.186 x 527.850 um whose southeast quarter (x above 188.838 um,
y below 262.710 um) is left free for the DRAM controller. It contains four
hardened llc_bank partitions of 119.664 x 177.930 um and 48 SRAMs, and is
routed on M1 to M7. These notes give what you need to place it in the
chip. The port behaviour is given in the Ordesa-LLC interface specification,
and the floorplan and budgets in the Ordesa-LLC plan.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Pin
     - Frequency
     - Notes
   * - core_clk
     - 870 MHz (first revision), 900 MHz (ECO revision), 100 MHz in shift
     - drives the requester ports, so the core cluster's port registers
       must be on the same clock, timed against its mean arrival at the
       block's port registers
   * - mem_clk
     - 800 MHz, 100 MHz in shift
     - asynchronous to core_clk, must be the clock of the DRAM controller's
       AXI subordinate port

The port budgets below count from the mean clock arrival at the block's own
port registers, so your port registers must be clocked to arrive at the
same time. The routed layouts of commit 9efee14, which both revisions share,
give these latencies from the clock pin, with each bank's registers centred
within 2.4 ps of the top's at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Registers
     - Slow corner mean (ps)
     - Fast corner mean (ps)
     - Spread, slow (ps)
   * - core_clk
     - 4,362 at the top
     - 488.0
     - 291.6
     - 75.5
   * - mem_clk
     - 531
     - 219.1
     - 135.3
     - 9.0

The two clocks may start in any order and need no phase relation. Both pins
are on the west edge, core_clk within the height of the north band (y 466.8
to 527.9 um) and mem_clk within the south strip (y 0 to 101 um). Neither clock
may stop while its domain is out of reset and traffic is in flight, because
the FIFO handshakes count on both clocks running.

Resets and their sequence
=========================

core_rst_n and mem_rst_n are active low and asynchronous at the pins. Each
is synchronized inside by two flops of its own clock, so hold each low for at
least 4 cycles of its own clock while that clock runs.

At power-up, hold both resets low until both clocks are stable, then release
them in either order. After core_rst_n rises, the banks sweep their tags (32
cycles plus the synchronizer and reset tree), and req_ready rises when all
four are ready. Requesters must wait for req_ready and must not assume a
fixed number of cycles.

Each domain may be reset alone at any time, in mid-traffic.

* A core reset alone drops all cached data, including dirty lines, and
  returns the configuration to its reset values. The block finishes the AXI
  bursts it has started and waits for the responses of every outstanding
  transaction before req_ready can rise again, so a core reset can last up
  to the DRAM controller's longest response time after core_rst_n rises.
* A memory reset alone answers every miss already sent to the DRAM
  controller with rsp_error and loses the dirty lines that were being
  written back. Hits go on.

The DRAM controller shares mem_rst_n with the block. A memory reset
therefore resets both ends of the AXI link together, and abandoning the
transactions in flight is legal. If your chip gives the DRAM controller a
reset of its own, it must never be asserted without mem_rst_n, because the
block does not reissue an abandoned transaction.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 28 12 24 36

   * - Group
     - Pins
     - Edge
     - Budget in func
   * - requester ports 0 to 7
     - 1,448
     - north, in port order
     - 500 ps input and output delay on core_clk, 5 fF load
   * - AXI AW and AR
     - 102
     - north edge of the notch
     - 450 ps input and output delay on mem_clk, 5 fF load
   * - AXI W, R and B
     - 292
     - west edge of the notch
     - 450 ps on mem_clk
   * - clocks, resets, scan
     - 47
     - west
     - scan ports 20% of the 10 ns shift period

Every budget is against the mean clock arrival at the block's port
registers, with a minimum delay of 0. A response has no ready, so the
requester must capture rsp_valid and its data in the cycle they are shown.

The AXI pins on the notch's two edges stand 96 nm inside the outline, on
M4 (W, R and B) and M5 (AW and AR). The layout tools treat the cut-away
notch as an obstruction, and a pin that touches it breaks the end-of-line
and wide-metal spacing rules. Run each of the DRAM controller's wires on
the pin's own track and layer up to the pin.

Scan
====

The block has full scan with 21 chains and one scan_en. No chain crosses a
clock domain, so there are no lockup latches, and both clocks run at 100 MHz
in shift.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - scan_in and scan_out bits
     - Chains
     - Clock
   * - [3:0]
     - top
     - core_clk
   * - [4]
     - top
     - mem_clk
   * - [8:5], [12:9], [16:13], [20:17]
     - u_bank0 to u_bank3, four each
     - core_clk

The chain lengths are set by the layout and are listed with the delivered
views. Clock gates are opened by scan_en.

Power
=====

The block has one supply and one ground, brought in on M7 straps that run
north-south every 10.8 um across the L. Its static IR drop is held within 3%
per rail, of which 1% is inside the banks and 2% at the top. The top's
drop is analysed with the block fed where chip straps cross its M7 straps,
one strap of each rail every 21.6 um, so the chip grid must cross the
block's straps at least that densely and add no drop of its own. The macro
powers used for the analysis are those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - mW each
     - Count
     - mW in all
   * - fakeram_256x128
     - 4.0
     - 16
     - 64.0
   * - fakeram_256x64
     - 2.5
     - 4
     - 10.0
   * - fakeram_32x46
     - 0.8
     - 16
     - 12.8
   * - fakeregfile_64x64
     - 1.2
     - 8
     - 9.6
   * - fakeregfile_128x64
     - 1.6
     - 4
     - 6.4

Cell power is taken from the testbench's workload run. The SRAM views are
typical only, so every power, IR and SRAM-dependent timing figure is an
estimate.

Revisions
=========

Two revisions are delivered. The 870 MHz revision is the routed database
built by the flow, and it is signed off at a core_clk period of 1.149 ns.
The 900 MHz revision is made from that database by the timing ECO
(eco/), and it is signed off at 1.111 ns with every other target
unchanged: the same setup uncertainty of 34.5 ps, hold uncertainty, OCV,
port budgets, mem_clk and scan shift periods.

The flow already closes both levels at 1.111 ns, so the ECO's timing
rounds found no path to repair and changed no cell at either level. The two
revisions therefore have the same GDS, LEF, netlist and parasitics, and
differ in their constraints (period 1.111 ns) and in their sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - 870 MHz (1.149 ns)
     - 900 MHz (1.111 ns)
   * - cells changed by the ECO
     - none
     - 0 of 36,845 in the bank, 0 of 51,343 at the top (make eco-count)
   * - worst setup slack, bank
     - +67.4 ps
     - +29.4 ps
   * - worst hold slack, bank
     - +13.0 ps
     - +13.0 ps

Delivered views
===============

Both revisions are delivered at both levels. ``make handoff`` collects the
870 MHz set into build/handoff/870, and ``make handoff-eco`` the 900 MHz set
into build/handoff/900. Each set has a MANIFEST.txt that names the commit,
the revision, each level's sign-off verdict, each SDC's core_clk period and
setup uncertainty, and the SHA-256 of every file. The manifest is not
written when an SDC's core_clk period or setup uncertainty is not that of
its revision and mode.

The SDC files of each set give these clocks, at both levels:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Set and mode
     - core_clk period
     - core_clk setup uncertainty
     - mem_clk period (top only)
   * - 870 MHz, func
     - 1.149 ns
     - 34.5 ps
     - 1.25 ns
   * - 900 MHz, func
     - 1.111 ns
     - 34.5 ps
     - 1.25 ns
   * - either set, shift
     - 10 ns
     - 300 ps
     - 10 ns

Hold uncertainty is 8 ps on both clocks in every set. The port budgets are
the same in both sets, as the source SDC states them. In func mode the top
gives 500 ps at the requester ports, 450 ps at the AXI port and 20% of the
period at the scan ports, and the bank gives 65% of the period outside it at
every port (746.9 ps at 1.149 ns and 722.2 ps at 1.111 ns). In shift mode
every port has 20% of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the block's layout, with the banks and SRAMs merged in
   * - LEF
     - abstract with the L outline, pins and M7 supply straps
   * - Liberty
     - timing model at the slow, typical and fast corners, in func mode,
       each written with only its own corner loaded
   * - netlist
     - the final Verilog netlist of each level
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - the constraints by mode (func and shift), and the constraints as
       read against the built clock tree

Building
========

Everything is rebuilt from a clean checkout with the installed tools, and
build products go under build/. The bank is built first, because the top
reads its views. The tools that run each step are listed in
tools/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - What it does
   * - ``make ci``
     - the checks run on every change: the locked limits, the documents,
       the reference model's self-test, the bench and mutants at both
       levels, the bank through global placement with equivalence, the
       early sign-off checks at both levels, and the floorplan and scan
       target checks
   * - ``make bench``
     - every testbench run, each with its verdict and figures
   * - ``make model``
     - the two Murphi models of the bank protocol (outside CI, needs the
       Debian package rumur)
   * - ``make place-llc_bank``
     - the bank through synthesis, floorplan, power grid and placement
   * - ``make abstract-llc_bank``
     - the bank's placed abstract (LEF and a Liberty view for each corner),
       which CI's early check of the top reads; the top's layout reads the
       routed bank's views
   * - ``make views``
     - both levels to GDS, with their LEF, Liberty for each corner,
       netlist, SPEF and SDC (build/flow/llc_bank/routed and
       build/flow/ordesa_llc/views beside each level's final.gds, final.v
       and SPEF) and a picture of each
   * - ``make eco``
     - the 900 MHz ECO of both levels from their routed databases, with
       its views, its timing in both modes and its sign-off
   * - ``make handoff``, ``make handoff-eco``
     - the hand-off sets of the two revisions, with their manifests
   * - ``make signoff``
     - ``make views``, then the whole sign-off of both levels and of their
       ECO, and the project's own checks (scan shift, four-state reset,
       flat timing of both revisions, target checks, the IR split, the
       ECO count) and both hand-off sets; outside CI
   * - ``make release``
     - on the build of ``make signoff``, each level of both revisions
       judged at the release bars, each in a folder of its own. The top's
       900 MHz run reads the report of the bank's 900 MHz sign-off in
       build/eco/llc_bank/signoff, so on a fresh build you run
       ``make eco-signoff-llc_bank`` first. It writes that report and then
       fails, as it does while the bank's 900 MHz run is OPEN

What is an estimate
===================

The SRAMs in this kit have abstract views with typical timing and power
only. Every figure that rests on them (SRAM paths, power, IR drop) is an
estimate, and sign-off carries a 10% derate on the SRAMs for timing. The
cell counts in the plan (section Levels) come from synthesis.
