# Scan insertion by database edits

# Swap each plain rising-edge flop for its scan twin and tie SE to scan_en
# The kit's SDFH has the DFFHQN pins plus SE and SI, so the D, CLK and QN
# nets carry over. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr count
  }
  puts "Scan: swapped $count flops for scan flops"
  return $count
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Order flops in a snake, down the west half of the region and back up the east half
proc snake_order {flops} {
  set xs [lsort -real [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $middle} {
      lappend down [list $y $x $flop]
    } else {
      lappend up [list $y $x $flop]
    }
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $down] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -real -increasing -index 0 $up] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Put each synchronizer's first stage right ahead of its second stage
# A first stage then feeds only the next flop of its synchronizer, and no
# chain ends on one. firsts maps a second stage's name to its first stage.
proc insert_first_stages {order firsts_name} {
  upvar $firsts_name firsts
  set result {}
  foreach flop $order {
    if {[dict exists $firsts [$flop getName]]} {
      lappend result [dict get $firsts [$flop getName]]
      dict unset firsts [$flop getName]
    }
    lappend result $flop
  }
  return $result
}

# Stitch chains by location, a set of chains per clock domain
# domains is a list of {clock_port scan_in_ports scan_out_ports}. Flops of a
# domain are cut into vertical strips, one per chain, and each strip is
# walked as a snake, so a chain starts and ends near the north edge.
proc stitch_scan_chains {domains report} {
  set block [ord::get_db_block]
  set by_domain {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend by_domain [clock_root [$inst findITerm CLK]] $inst
  }
  set channel [open $report w]
  foreach domain $domains {
    lassign $domain clock scan_ins scan_outs
    if {![dict exists $by_domain $clock]} {
      error "Scan: no scan flops on $clock"
    }
    set flops {}
    set firsts {}
    foreach flop [dict get $by_domain $clock] {
      if {[string match *sync_stage1* [$flop getName]]} {
        dict set firsts [string map {sync_stage1 sync_stage2} [$flop getName]] $flop
      } else {
        lappend flops $flop
      }
    }
    dict unset by_domain $clock
    set chain_count [llength $scan_ins]
    set by_x [lsort -real -index 0 [lmap flop $flops { list [lindex [$flop getLocation] 0] $flop }]]
    set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
    for {set k 0} {$k < $chain_count} {incr k} {
      set strip [lmap entry [lrange $by_x [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]] { lindex $entry 1 }]
      set order [insert_first_stages [snake_order $strip] firsts]
      connect_chain $order [lindex $scan_ins $k] [lindex $scan_outs $k]
      puts $channel "chain $k clock $clock length [llength $order] in [lindex $scan_ins $k] out [lindex $scan_outs $k]"
      foreach flop $order {
        puts $channel "  [$flop getName]"
      }
      puts "Scan: chain $k on $clock, [llength $order] flops, [lindex $scan_ins $k] to [lindex $scan_outs $k]"
    }
    if {[dict size $firsts]} {
      error "Scan: synchronizer first stages without a second stage: [lmap flop [dict values $firsts] { $flop getName }]"
    }
  }
  close $channel
  if {[dict size $by_domain]} {
    error "Scan: flops on clocks with no chain: [dict keys $by_domain]"
  }
}

# Wire one chain from its scan-in port through the flops to its scan-out port
proc connect_chain {order scan_in scan_out} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $scan_in]
  set out_term [$block findBTerm $scan_out]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in]
    $in_term connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Move the scan-out port from its tie cell to the last flop
  set tie_net [$out_term getNet]
  $out_term disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {!$readers} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $out_term connect $previous
}
