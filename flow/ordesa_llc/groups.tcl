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

# Collect the crossbar registers on the given banks' side
proc port_side_cells {banks} {
  set block [ord::get_db_block]
  set pattern [format {^(u_request_crossbar\.g_bank|u_response_crossbar\.g_land)\\?\[[%s]\\?\]\.} [join $banks ""]]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no crossbar registers found for banks $banks"
  }
  return $members
}

# Drive one bank's pins and another's from a buffer per bit under the first bank
# Only pins that both banks share a net on are split. Returns the new buffers.
proc split_bank_inputs {pattern near far buffer_cell y} {
  set block [ord::get_db_block]
  set near_inst [$block findInst $near]
  set far_inst [$block findInst $far]
  lassign [$near_inst getLocation] bank_x
  set buffers {}
  foreach mterm [[$near_inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match $pattern $name]} continue
    set net [[$near_inst findITerm $name] getNet]
    if {$net eq "NULL" || $net ne [[$far_inst findITerm $name] getNet]} continue
    set x [ord::dbu_to_microns [expr {$bank_x + [[$mterm getBBox] xCenter]}]]
    set loads [get_pins [list $near/$name $far/$name]]
    if {[llength $loads] != 2} {
      error "expected pin $name on $near and $far"
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] -buffer_name fill_split]
    lappend buffers [$block findInst [get_full_name $buffer]]
  }
  return $buffers
}

# Move cells that stand over a bank to the nearer of its north and south edges
# The legalizer would move them to the nearest free rows, mostly beside the
# bank, and turn the bank's north-south M7 crossings into east-west runs along
# the channels.
proc move_off_banks {gap} {
  set gap [ord::microns_to_dbu $gap]
  set boxes [lmap bank [instances_of llc_bank] { $bank getBBox }]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] ||
          [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      set height [expr {[$cell yMax] - [$cell yMin]}]
      if {[$cell yMin] - [$box yMin] < [$box yMax] - [$cell yMax]} {
        set y [expr {[$box yMin] - $gap - $height}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      $inst setLocation [$cell xMin] $y
      incr moved
      break
    }
  }
  puts "Groups: moved $moved cells off the banks to their north or south edge"
}

proc compare_box_y {a b} {
  return [expr {[$a yMin] - [$b yMin]}]
}

# Drive each net that crosses a bank from north to south with one strong buffer
# Repair would otherwise split the crossing with buffers in the nearest free
# rows, which are beside the bank, and send the net along the channels. The
# nets are held from repair until the placement is legal. The layouts pass
# the kit's strongest buffer (BUFx24): a crossing of u_bank3 runs about
# 200 um, nearly all on M7, and sign-off's extraction gave its far load
# 331 ps of slew behind a BUFx12f (limit 320 ps), where the layout's own
# extraction gave 197 ps.
proc hold_bank_crossings {buffer_cell} {
  set block [ord::get_db_block]
  set boxes [lmap bank [instances_of llc_bank] { $bank getBBox }]
  set held {}
  set repeated 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 32 || [llength [$net getBTerms]]} continue
    set points {}
    set driver NULL
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $x $y]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_xy [list $x $y]
      }
    }
    if {$driver eq "NULL"} continue
    set crossed {}
    foreach box $boxes {
      set above 0
      set below 0
      foreach point $points {
        lassign $point x y
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {$y >= [$box yMax]} { set above 1 }
        if {$y <= [$box yMin]} { set below 1 }
      }
      if {$above && $below} { lappend crossed $box }
    }
    if {![llength $crossed]} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match BUF* $master]} {
      if {$master ne $buffer_cell} {
        replace_cell [$driver_inst getName] $buffer_cell
      }
      set strong_net $net
    } else {
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -location [lmap value $driver_xy { ord::dbu_to_microns $value }] -buffer_name crossing]
      set strong_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    }
    lappend held [$strong_net getName]

    # Repeat a net that crosses two stacked banks in the channel between them
    # One buffer drove 414 um from the band to the south strip, and the far
    # load's slew was 355 ps against the limit of 320 ps.
    if {[llength $crossed] == 2} {
      lassign [lsort -command compare_box_y $crossed] lower upper
      set channel_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
      set far_pins {}
      foreach iterm [$strong_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        if {($y < $channel_y) != ([lindex $driver_xy 1] < $channel_y)} {
          lappend far_pins [get_pins [$iterm getName /]]
        }
      }
      if {[llength $far_pins]} {
        set repeater [insert_buffer -buffer_cell $buffer_cell -load_pins $far_pins \
          -location [list [ord::dbu_to_microns [lindex $driver_xy 0]] [ord::dbu_to_microns $channel_y]] \
          -buffer_name crossing_repeat -net_name crossing_repeat]
        lappend held [[[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] getName]
        incr repeated
      }
    }
  }
  if {[llength $held]} {
    set_dont_touch [get_nets $held]
  }
  puts [format "Groups: %d nets cross a bank on one strong buffer each, %d of them repeated between two banks" \
    [llength $held] $repeated]
  return $held
}
