Runs
====

Each row is a run that decided something. Timing is at the slow corner
against 1.111 ns (900 MHz), with 5% OCV, 3% setup uncertainty, scan flops and
clock gates, and ideal clocks, from placement parasitics unless the stage is
global route. Hold with ideal clocks only shows what the tree and repair will
have to fix. Routing, DRC and extraction have not been run yet, so DRC has no
count. Areas are the die.

.. list-table::
   :header-rows: 1
   :widths: 20 9 10 13 9 9 9 9 12

   * - Run (record)
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Die (um)
   * - bank trial placement (bank_trial_placement.rst)
     - 9de6e07
     - llc_bank
     - global placement
     - +50.2
     - 0
     - -9.3
     - not routed
     - 117.83 x 177.39
   * - top, first global route (top_first_global_route.rst)
     - 4e8755a
     - ordesa_llc
     - global route
     - -11.0
     - -11.0
     - -40.7
     - 2,283
     - 374.5 x 526.8
   * - top, memory logic in the south strip (top_first_global_route.rst)
     - 6956ce7
     - ordesa_llc
     - global route
     - -22.0
     - -22.4
     - -40.7
     - 25
     - 374.5 x 526.8
   * - top on the placed bank's final abstract (top_first_global_route.rst)
     - 7a53803
     - ordesa_llc
     - global route
     - +76.5
     - 0
     - -40.7
     - 710
     - 375.7 x 526.8
   * - top, bank crossings kept straight (top_first_global_route.rst)
     - d718862
     - ordesa_llc
     - global route
     - +127.9
     - 0
     - -40.7
     - 61
     - 375.7 x 526.8
