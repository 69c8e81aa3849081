# Top-level pin placement

# Bus bits in port order, least significant first
proc bus_bits {name first count} {
  set bits {}
  for {set k $first} {$k < $first + $count} {incr k} {
    lappend bits "$name\[$k\]"
  }
  return $bits
}

# Snap a coordinate to a routing track
proc on_track {value} {
  return [format %.3f [expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}]]
}

# Place pins in a row along one edge, inside the die
# The side named is where the outside lies: a north or south edge takes a
# vertical layer, a west or east edge a horizontal one.
set pin_length 0.4
proc place_row {names layer outside fixed start pitch {gap 0.0}} {
  set inset [expr {$::pin_length / 2.0 + $gap}]
  set along $start
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    switch $outside {
      north { set location [list $along [expr {$fixed - $inset}]] }
      south { set location [list $along [expr {$fixed + $inset}]] }
      east { set location [list [expr {$fixed - $inset}] $along] }
      west { set location [list [expr {$fixed + $inset}] $along] }
    }
    if {$outside in {north south}} {
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list 0.024 $::pin_length]
    } else {
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $::pin_length 0.024]
    }
    set along [expr {$along + $pitch}]
  }
  return $along
}

# Requester and response pins on the north edge, port 0 at the west end
# Each port's 181 pins sit centred above its queue macro.
set north_pitch 0.240
for {set port 0} {$port < 8} {incr port} {
  set names [list "req_valid\[$port\]" "req_ready\[$port\]" "req_write\[$port\]"]
  lappend names {*}[bus_bits req_tag [expr {4 * $port}] 4]
  lappend names {*}[bus_bits req_addr [expr {32 * $port}] 32]
  lappend names {*}[bus_bits req_wstrb [expr {8 * $port}] 8]
  lappend names {*}[bus_bits req_wdata [expr {64 * $port}] 64]
  lappend names "rsp_valid\[$port\]" "rsp_error\[$port\]"
  lappend names {*}[bus_bits rsp_tag [expr {4 * $port}] 4]
  lappend names {*}[bus_bits rsp_data [expr {64 * $port}] 64]
  set span [expr {[llength $names] * $north_pitch}]
  set start [on_track [expr {$margin + ($port + 0.5) * $port_pitch - $span / 2.0}]]
  place_row $names M5 north $die_height $start $north_pitch
}

# AW and AR on the notch's north edge, next to the notch corner, facing the notch
# The router counts the notch as an obstruction, so a pin that touches its
# edge breaks the end-of-line and spacing rules there and stops the router
# early. The notch's pins stand 96 nm inside the edge, beyond the 72 nm that
# the spacing table asks of a wide shape.
set notch_gap 0.096
set notch_pitch 0.480
set names {axi_awvalid axi_awready}
lappend names {*}[bus_bits axi_awid 0 4] {*}[bus_bits axi_awaddr 0 32] {*}[bus_bits axi_awlen 0 8]
lappend names {*}[bus_bits axi_awsize 0 3] {*}[bus_bits axi_awburst 0 2]
lappend names axi_arvalid axi_arready
lappend names {*}[bus_bits axi_arid 0 4] {*}[bus_bits axi_araddr 0 32] {*}[bus_bits axi_arlen 0 8]
lappend names {*}[bus_bits axi_arsize 0 3] {*}[bus_bits axi_arburst 0 2]
place_row $names M5 south $notch_y [on_track [expr {$notch_x + 2}]] $notch_pitch $notch_gap

# W beside the core-to-mem FIFO pair, R and B beside the mem-to-core pair
set west_notch_pitch 0.288
set names {axi_wvalid axi_wready axi_wlast}
lappend names {*}[bus_bits axi_wstrb 0 16] {*}[bus_bits axi_wdata 0 128]
place_row $names M4 east $notch_x [on_track [expr {[dict get $fifo_rows core_clk] - 2}]] $west_notch_pitch $notch_gap
set names {axi_bvalid axi_bready}
lappend names {*}[bus_bits axi_bid 0 4] {*}[bus_bits axi_bresp 0 2]
lappend names axi_rvalid axi_rready axi_rlast
lappend names {*}[bus_bits axi_rid 0 4] {*}[bus_bits axi_rresp 0 2] {*}[bus_bits axi_rdata 0 128]
place_row $names M4 east $notch_x [on_track [expr {[dict get $fifo_rows mem_clk] - 6}]] $west_notch_pitch $notch_gap

# Core clock, reset and scan on the west edge of the band
# The top's mem chain (bit 4) enters with mem_clk in the south strip.
set west_pitch 0.576
set core_pins {}
foreach bit {0 1 2 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
  lappend core_pins "scan_in\[$bit\]"
}
lappend core_pins scan_en core_rst_n core_clk
foreach bit {20 19 18 17 16 15 14 13 12 11 10 9 8 7 6 5 3 2 1 0} {
  lappend core_pins "scan_out\[$bit\]"
}
set core_clk_y [expr {($band_bottom + $die_height) / 2.0}]
set start [expr {$core_clk_y - 22 * $west_pitch}]
place_row $core_pins M4 west 0 [on_track $start] $west_pitch
place_row {scan_in[4] mem_rst_n mem_clk scan_out[4]} M4 west 0 [on_track [expr {$lower_bank_y / 2.0 - 1}]] $west_pitch
