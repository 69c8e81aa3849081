# Congestion by region

# Measure routed demand against track capacity in each region and layer
# Demand is the length of the guides' wire segments, which run between gcell
# centres along each layer's direction. Capacity is the layer's tracks over the
# region, less supply wires and macro obstructions, scaled by the router's
# layer adjustment. Overflow comes from the router's congestion markers, which
# name a direction but not a layer.
proc report_region_congestion {guide_file marker_file report_file regions layers adjustment} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  # Read layer directions and pitches
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    dict set direction $layer [$tech_layer getDirection]
    dict set pitch $layer [expr {double([$tech_layer getPitch]) / $dbu}]
  }

  # Set up each region's box, in microns
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    dict set boxes $name [list $x0 $y0 $x1 $y1]
    foreach layer $layers {
      dict set demand $name $layer 0.0
      dict set blocked $name $layer 0.0
    }
    dict set overflow $name HORIZONTAL 0
    dict set overflow $name VERTICAL 0
  }

  # Add up the guides' wire segments
  set channel [open $guide_file]
  set gcell 0
  set segments {}
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line lx ly ux uy layer
    if {![dict exists $direction $layer]} continue
    lappend segments [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] \
      [expr {double($ux) / $dbu}] [expr {double($uy) / $dbu}] $layer]
    set side [expr {min($ux - $lx, $uy - $ly)}]
    if {$gcell == 0 || $side < $gcell} {
      set gcell $side
    }
  }
  close $channel
  set half [expr {double($gcell) / $dbu / 2.0}]
  foreach segment $segments {
    lassign $segment lx ly ux uy layer
    if {[dict get $direction $layer] eq "HORIZONTAL"} {
      set across [expr {($ly + $uy) / 2.0}]
      set from [expr {$lx + $half}]
      set to [expr {$ux - $half}]
    } else {
      set across [expr {($lx + $ux) / 2.0}]
      set from [expr {$ly + $half}]
      set to [expr {$uy - $half}]
    }
    if {$to <= $from} continue
    dict for {name box} $boxes {
      lassign $box x0 y0 x1 y1
      if {[dict get $direction $layer] eq "HORIZONTAL"} {
        if {$across < $y0 || $across >= $y1} continue
        set length [expr {min($to, $x1) - max($from, $x0)}]
      } else {
        if {$across < $x0 || $across >= $x1} continue
        set length [expr {min($to, $y1) - max($from, $y0)}]
      }
      if {$length > 0} {
        dict set demand $name $layer [expr {[dict get $demand $name $layer] + $length}]
      }
    }
  }

  # Collect blocked track length: supply wires, then macro obstructions
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {![dict exists $direction $layer]} continue
        lappend shapes [list $layer [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
          [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set obstructed {}
    foreach obstruction [$master getObstructions] {
      set tech_layer [$obstruction getTechLayer]
      if {$tech_layer ne "NULL"} {
        dict set obstructed [$tech_layer getName] 1
      }
    }
    set box [$inst getBBox]
    foreach layer [dict keys $obstructed] {
      if {![dict exists $direction $layer]} continue
      lappend shapes [list $layer [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  foreach shape $shapes {
    lassign $shape layer sx0 sy0 sx1 sy1
    set layer_pitch [dict get $pitch $layer]
    dict for {name box} $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {min($sx1, $x1) - max($sx0, $x0)}]
      set dy [expr {min($sy1, $y1) - max($sy0, $y0)}]
      if {$dx <= 0 || $dy <= 0} continue
      if {[dict get $direction $layer] eq "HORIZONTAL"} {
        set tracks [expr {min(($dy + $layer_pitch) / $layer_pitch, ($y1 - $y0) / $layer_pitch)}]
        set length [expr {$tracks * $dx}]
      } else {
        set tracks [expr {min(($dx + $layer_pitch) / $layer_pitch, ($x1 - $x0) / $layer_pitch)}]
        set length [expr {$tracks * $dy}]
      }
      dict set blocked $name $layer [expr {[dict get $blocked $name $layer] + $length}]
    }
  }

  # Add up the router's overflow markers by region and direction
  set channel [open $marker_file]
  set kind ""
  set excess 0
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (Horizontal|Vertical)} $line -> kind]} continue
    if {[regexp {usage:(\d+)} $line -> usage] && [regexp {capacity:(\d+)} $line -> capacity]} {
      set excess [expr {$usage - $capacity}]
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> mx0 my0 mx1 my1]} {
      set mx [expr {($mx0 + $mx1) / 2.0}]
      set my [expr {($my0 + $my1) / 2.0}]
      set key [expr {$kind eq "Horizontal" ? "HORIZONTAL" : "VERTICAL"}]
      dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$mx >= $x0 && $mx < $x1 && $my >= $y0 && $my < $y1} {
          dict set overflow $name $key [expr {[dict get $overflow $name $key] + $excess}]
        }
      }
    }
  }
  close $channel

  # Write the table
  set out [open $report_file w]
  set header [format "%-15s %-6s %12s %12s %8s" region layer demand_um capacity_um usage_pct]
  puts $out $header
  puts $header
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach layer $layers {
      set layer_pitch [dict get $pitch $layer]
      if {[dict get $direction $layer] eq "HORIZONTAL"} {
        set raw [expr {($y1 - $y0) / $layer_pitch * ($x1 - $x0)}]
      } else {
        set raw [expr {($x1 - $x0) / $layer_pitch * ($y1 - $y0)}]
      }
      set capacity [expr {max(0.0, $raw - [dict get $blocked $name $layer]) * (1.0 - $adjustment)}]
      set used [dict get $demand $name $layer]
      set usage [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]
      set line [format "%-15s %-6s %12.0f %12.0f %8.1f" $name $layer $used $capacity $usage]
      puts $out $line
      puts $line
    }
  }
  dict for {name counts} $overflow {
    set line [format "Congestion: %-15s overflow %d horizontal, %d vertical tracks" $name \
      [dict get $counts HORIZONTAL] [dict get $counts VERTICAL]]
    puts $out $line
    puts $line
  }
  close $out
}
