# Top-level macro and partition placement

# Place the bank partitions
# Three banks form the upper row under the band, and u_bank3 stands alone on the west
# side of the lower half, with the memory region south and east of it.
set bank_sites [dict create \
  u_bank0 [list [lindex $bank_columns 0] $upper_row_y] \
  u_bank1 [list [lindex $bank_columns 1] $upper_row_y] \
  u_bank2 [list [lindex $bank_columns 2] $upper_row_y] \
  u_bank3 [list [lindex $bank_columns 0] $lower_bank_y]]
foreach bank [instances_of llc_bank] {
  set name [$bank getName]
  place_macro -macro_name $name -location [dict get $bank_sites $name] -orientation R0
}

# Snap a register file's x so that an M5 track runs along its pins' west edge
# Its pins are 24 nm squares on that edge, beside wide M4 supply pins. With
# the track 12 or 24 nm inside the edge the router left 700 to 1,400 markers
# at the FIFO pairs' pins, and none with it on the edge or 12 nm outside.
# The grid is 0.432 um (8 sites, 9 M5 tracks), and the tracks start at 12 nm.
proc on_pin_columns {x} { return [format %.3f [expr {round($x / 0.432) * 0.432 + 0.012}]] }

# Place each queue macro under its own port's pins
# The port index comes from the instance path (the first index after "port").
# A 10 um strip is left above the macros, because the ports' wires turn east
# and west there, and a 4 um strip overflowed by up to 80 tracks along the
# top edge and over the middle ports' macros, where only M6 runs east-west.
set port_pitch [expr {$core_width / 8.0}]
set queue_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set queue_y [on_rows [expr {$die_height - $margin - 10 - $queue_height}]]
foreach queue [instances_of fakeregfile_64x64] {
  if {![regexp {port[^0-9]*([0-7])} [$queue getName] -> port]} {
    error "no port index in [$queue getName]"
  }
  set width [ord::dbu_to_microns [[$queue getMaster] getWidth]]
  set x [on_pin_columns [expr {$margin + ($port + 0.5) * $port_pitch - $width / 2.0}]]
  place_macro -macro_name [$queue getName] -location [list $x $queue_y] -orientation R0
}

# Place the clock-crossing FIFO pairs beside the notch's west edge
# A macro written on core_clk belongs to the core-to-mem pair, which stands above
# the mem-to-core pair, matching W above R and B on the notch edge.
set fifo_pitch_x [on_pin_columns 12]
set fifo_rows [dict create core_clk [on_rows [expr {$margin + 55}]] mem_clk [on_rows [expr {$margin + 8}]]]
set fifo_columns [dict create core_clk 0 mem_clk 0]
foreach fifo [instances_of fakeregfile_128x64] {
  set write_clock [clock_root [$fifo findITerm wclk]]
  if {![dict exists $fifo_rows $write_clock]} {
    error "FIFO macro [$fifo getName] is written on '$write_clock'"
  }
  set x [on_pin_columns [expr {$fifo_x0 + [dict get $fifo_columns $write_clock] * $fifo_pitch_x}]]
  place_macro -macro_name [$fifo getName] -location [list $x [dict get $fifo_rows $write_clock]] -orientation R0
  dict incr fifo_columns $write_clock
}
if {[dict get $fifo_columns core_clk] != 2 || [dict get $fifo_columns mem_clk] != 2} {
  error "expected two FIFO macros written on each clock, found $fifo_columns"
}
