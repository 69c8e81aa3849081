# Flow checks

# Fail on unconstrained endpoints, unclocked registers, ports without delays or loops
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "timing constraints leave gaps, see $report"
  }
  puts "Constraints: every endpoint, register and port is timed"
}

# Fail on a macro outside the core, off the grid, unplaced or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Macro $name is [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "Macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "Macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $corners
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Fail on a supply pin that no supply net reaches, or a grid that leaves cells out
proc check_supplies {nets} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      puts $message
      incr faults
    }
  }
  if {$faults} {
    error "$faults supply faults"
  }
  puts "Supplies: every supply pin connected, grids [join $nets { and }] whole"
}

# Report utilization as synthesized cells and macros over the core
# The floorplan keeps the synthesized area as a property of the block.
proc report_utilization {} {
  set block [ord::get_db_block]
  set synth_area [[odb::dbDoubleProperty_find $block synthesized_area] getValue]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "Utilization: core %.1f um2, synthesized %.1f um2 (%.1f%%), placed %.1f um2 (%.1f%%)" \
    $core_area $synth_area [expr {100.0 * $synth_area / $core_area}] $placed_area [expr {100.0 * $placed_area / $core_area}]]
}

# Fail when SLVT cells pass their share of the level's cells
# Taps and macros are not counted.
proc check_vt_mix {limit_pct} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$total} {
    error "no logic cell to count for the Vt mix"
  }
  set pct [expr {100.0 * $slvt / $total}]
  puts [format "Vt mix: %d of %d cells SLVT (%.1f%%, limit %.1f%%)" $slvt $total $pct $limit_pct]
  if {$pct > $limit_pct} {
    error "SLVT share [format %.1f $pct]% is over $limit_pct%"
  }
}
