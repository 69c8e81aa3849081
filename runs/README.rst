Runs
====

Each row is a run that decided something. Timing is at the slow corner
against 1.111 ns (900 MHz), with 5% OCV, 3% setup uncertainty, scan flops and
clock gates. Placed rows have ideal clocks and placement parasitics, so their
hold figure only shows what the tree and repair will have to fix. Routed
rows come from extraction after the routed repair, with hold at the fast
corner. Overflow is the global router's after its repair, and the router's
markers are those left by detailed routing. Areas are the die. The whole
sign-off runs, at 1.149 ns, are in runs/signoff.csv and the records.

.. list-table::
   :header-rows: 1
   :widths: 20 8 9 11 8 8 8 9 8 11

   * - Run (record)
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Router markers
     - Die (um)
   * - bank trial placement (bank_trial_placement.rst)
     - 9de6e07
     - llc_bank
     - global placement
     - +50.2
     - 0
     - -9.3
     - not routed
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
     - not routed
     - 374.5 x 526.8
   * - top, memory logic in the south strip (top_first_global_route.rst)
     - 6956ce7
     - ordesa_llc
     - global route
     - -22.0
     - -22.4
     - -40.7
     - 25
     - not routed
     - 374.5 x 526.8
   * - top on the placed bank's final abstract (top_first_global_route.rst)
     - 7a53803
     - ordesa_llc
     - global route
     - +76.5
     - 0
     - -40.7
     - 710
     - not routed
     - 375.7 x 526.8
   * - top, bank crossings kept straight (top_first_global_route.rst)
     - d718862
     - ordesa_llc
     - global route
     - +127.9
     - 0
     - -40.7
     - 61
     - not routed
     - 375.7 x 526.8
   * - bank first full pass (bank_first_full_pass.rst)
     - 82ce981
     - llc_bank
     - GDS and whole sign-off
     - +37.7
     - 0
     - +12.4
     - 0
     - 2
     - 117.83 x 177.39
   * - top first full pass (top_first_full_pass.rst)
     - 126f417
     - ordesa_llc
     - GDS
     - -153.5
     - -910
     - +12.0
     - 63
     - 788
     - 375.7 x 526.8
   * - bank second pass, tag grid at 2.7 um (bank_second_full_pass.rst)
     - 121f800
     - llc_bank
     - GDS and whole sign-off
     - +80.4
     - 0
     - +11.5
     - 0
     - 0
     - 117.50 x 177.93
   * - bank second pass, final grid (bank_second_full_pass.rst)
     - 9a4d53b
     - llc_bank
     - GDS and whole sign-off, PASS
     - +38.9
     - 0
     - +10.3
     - 28
     - 0
     - 117.50 x 177.93
   * - top second pass, on the final bank (top_second_full_pass.rst)
     - a76d783
     - ordesa_llc
     - GDS, sign-off in part
     - +47.1
     - 0
     - +10.3
     - 117
     - 0
     - 374.71 x 527.85
   * - top third pass, slew margin and repeated crossings
       (top_third_full_pass.rst)
     - 77284d3, sign-off 3e85838
     - ordesa_llc
     - GDS and whole sign-off, FAIL (drc, levels)
     - +63.0
     - 0
     - +14.6
     - 70
     - 0
     - 374.71 x 527.85
   * - bank after the review fixes (review_fixes_rebuild.rst)
     - cf7823d, sign-off 2d98101
     - llc_bank
     - GDS and whole sign-off, PASS
     - +22.6
     - 0
     - +14.1
     - 13
     - 0
     - 119.66 x 177.93
   * - top after the review fixes (review_fixes_rebuild.rst)
     - cf7823d, sign-off a5db708
     - ordesa_llc
     - GDS and whole sign-off, OPEN (drc)
     - +37.8
     - 0
     - +15.2
     - 80
     - 0
     - 381.19 x 527.85
   * - bank GDS with the memories' pins (memory_pins_in_bank_gds.rst)
     - 0755e2c, make signoff 2e6b95f
     - llc_bank
     - GDS and whole sign-off, stopped after drc FAIL (M4.S.2, M4.W.5)
     - +22.6
     - 0
     - +14.1
     - 13
     - 0
     - 119.66 x 177.93
   * - top with the banks centred on its clock (clock_balance.rst)
     - 9efee14, make signoff d486e71
     - ordesa_llc
     - GDS and whole sign-off, FAIL (record), drc open
     - +33.8
     - 0
     - +15.2
     - 103
     - 0
     - 381.19 x 527.85
   * - bank in the make signoff run (make_signoff.rst)
     - make signoff d486e71
     - llc_bank
     - GDS and whole sign-off, PASS
     - +22.6
     - 0
     - +14.1
     - 13
     - 0
     - 119.66 x 177.93
   * - bank 900 MHz ECO (eco_llc_bank.rst)
     - a1e906a
     - llc_bank
     - ECO round, no change; sign-off at 1.111 ns, OPEN (frozen, goals)
     - +21.5
     - 0
     - +14.1
     - not rerouted
     - 0
     - 119.66 x 177.93
   * - top 900 MHz ECO (eco_llc_bank.rst)
     - a1e906a
     - ordesa_llc
     - ECO round, no change; sign-off timing checks only at 1.111 ns
     - +32.7
     - 0
     - +15.2
     - not rerouted
     - 0
     - 381.19 x 527.85
   * - bank in the release 1.0 run (release_1_0.rst)
     - make signoff 5af1b66
     - llc_bank
     - GDS and whole sign-off, PASS; release run PASS
     - +22.6
     - 0
     - +14.1
     - 13
     - 0
     - 119.66 x 177.93
   * - top in the release 1.0 run (release_1_0.rst)
     - make signoff 5af1b66
     - ordesa_llc
     - GDS and whole sign-off, OPEN (drc tool rows)
     - +33.8
     - 0
     - +15.2
     - 103
     - 0
     - 381.19 x 527.85
   * - bank 900 MHz ECO in the release 1.0 run (release_1_0.rst)
     - make signoff 5af1b66
     - llc_bank
     - ECO round, no change; whole sign-off at 1.111 ns, OPEN (frozen, goals tool rows)
     - +21.5
     - 0
     - +14.1
     - not rerouted
     - 0
     - 119.66 x 177.93
   * - top 900 MHz ECO in the release 1.0 run (release_1_0.rst)
     - make signoff 5af1b66
     - ordesa_llc
     - ECO round, no change; whole sign-off at 1.111 ns, FAIL (record: no recorded figures), open on tool rows
     - +32.7
     - 0
     - +15.2
     - not rerouted
     - 0
     - 381.19 x 527.85
   * - bank in the second release 1.0 run (release_1_0.rst)
     - make signoff d83d9ee
     - llc_bank
     - GDS and whole sign-off, PASS; release run on the rebuilt build PASS
     - +22.6
     - 0
     - +14.1
     - 13
     - 0
     - 119.66 x 177.93
   * - top in the second release 1.0 run (release_1_0.rst)
     - make signoff d83d9ee
     - ordesa_llc
     - GDS and whole sign-off, OPEN (drc tool rows); release run on the
       rebuilt build FAIL on the drc tool rows only
     - +33.8
     - 0
     - +15.2
     - 103
     - 0
     - 381.19 x 527.85
   * - bank 900 MHz ECO in the second release 1.0 run (release_1_0.rst)
     - make signoff d83d9ee
     - llc_bank
     - ECO round, no change; whole sign-off at 1.111 ns, OPEN (frozen, goals tool rows); release run on the rebuilt build FAIL on those tool rows only
     - +21.5
     - 0
     - +14.1
     - not rerouted
     - 0
     - 119.66 x 177.93
   * - top 900 MHz ECO in the second release 1.0 run (release_1_0.rst)
     - make signoff d83d9ee
     - ordesa_llc
     - ECO round, no change; whole sign-off at 1.111 ns, OPEN (frozen, drc, goals tool rows; levels); record passed; release run on the rebuilt build FAIL on those rows only, after a first one that also failed on a missing input
     - +32.7
     - 0
     - +15.2
     - not rerouted
     - 0
     - 381.19 x 527.85

   * - bank of the repaired RTL, first whole sign-off (rtl_repairs_rebuild.rst)
     - make signoff 556131e
     - llc_bank
     - GDS and whole sign-off, FAIL (faults: a planted fault's patch no longer applied)
     - +21.2
     - 0
     - +13.3
     - 9
     - 0
     - 119.66 x 177.93
   * - top of the repaired RTL, first whole sign-off (rtl_repairs_rebuild.rst)
     - make signoff 556131e
     - ordesa_llc
     - GDS and whole sign-off, FAIL (electrical: two crossing loads at 331 and 328 ps; levels; record), drc open
     - +61.2
     - 0
     - +12.0
     - 23
     - 0
     - 381.19 x 527.85
   * - bank of the repaired RTL (rtl_repairs_rebuild.rst)
     - make signoff 610c1d1
     - llc_bank
     - GDS and whole sign-off, PASS; release run PASS
     - +21.2
     - 0
     - +13.3
     - 9
     - 0
     - 119.66 x 177.93
   * - top with BUFx24 on its bank crossings (rtl_repairs_rebuild.rst)
     - make signoff 610c1d1
     - ordesa_llc
     - GDS and whole sign-off, OPEN (drc tool rows); release run FAIL on those tool rows only, record passed
     - +34.1
     - 0
     - +15.0
     - 27
     - 0
     - 381.19 x 527.85
   * - bank 900 MHz ECO of the repaired RTL (rtl_repairs_rebuild.rst)
     - make signoff 610c1d1
     - llc_bank
     - ECO round, no change; whole sign-off at 1.111 ns, OPEN (frozen, goals tool rows); release run FAIL on those tool rows only
     - +20.1
     - 0
     - +13.3
     - not rerouted
     - 0
     - 119.66 x 177.93
   * - top 900 MHz ECO of the repaired RTL (rtl_repairs_rebuild.rst)
     - make signoff 610c1d1
     - ordesa_llc
     - ECO round, no change; whole sign-off at 1.111 ns, OPEN (frozen, drc, goals tool rows; levels); release run FAIL on those rows only, record passed
     - +33.0
     - 0
     - +15.0
     - not rerouted
     - 0
     - 381.19 x 527.85

Other records
-------------

* rtl_repairs_rebuild.rst: the runs that followed the six RTL repairs,
  from synthesis and the kept bank outline to the release runs.
* flat_timing_timer.rst: flat timing of the layouts of 5af1b66 in OpenSTA
  and in the layout tool's timer, which ``make flat-timing`` runs since
  840c8b4, and what the script changed for it.
