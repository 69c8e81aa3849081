# Top-level placement groups

# Collect the core-side memory logic: the scheduler with its flit merge, the
# return path and the core halves of the clock-crossing FIFOs
# Synthesis names only registers and kept cells, so the unnamed gates are taken
# from the fan-in cones of the named ones. The cone stops at registers, named
# cells, macros, banks and ports, and at nets of more than 32 pins, so that
# resets and scan_en pull in nothing.
proc memory_core_cells {} {
  set block [ord::get_db_block]
  set members {}
  set pending {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_scheduler|u_memory_return|u_request_fifo|u_refill_fifo|u_refill_info_fifo|u_write_response_fifo)\.} $name -> module]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {[clock_root $clock_pin] ne "core_clk"} continue
    } elseif {$module ni {u_scheduler u_memory_return}} {
      continue
    }
    dict set members $name 1
    lappend pending $inst
  }
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        set name [$driver getName]
        if {[dict exists $members $name] || ![regexp {^_[0-9]+_$} $name]} continue
        if {[[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} continue
        dict set members $name 1
        lappend pending $driver
      }
    }
  }
  return [lmap name [dict keys $members] { $block findInst $name }]
}

# Put a group of cells into an inclusive region
# Other cells may still be placed inside it.
proc place_in_region {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Groups: %d cells in %s, (%.1f, %.1f) to (%.1f, %.1f)" [llength $cells] $name {*}$box]
}
