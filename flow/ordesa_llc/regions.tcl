# Top-level regions

# Snap to the placement grid
set site_width 0.054
set row_height 0.270
proc on_sites {x} { return [format %.3f [expr {round($x / $::site_width) * $::site_width}]] }
proc on_rows {y} { return [format %.3f [expr {round($y / $::row_height) * $::row_height}]] }
proc up_to_sites {x} { return [format %.3f [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]] }

# Read the bank's size from its abstract
set bank_master [[ord::get_db] findMaster llc_bank]
if {$bank_master eq "NULL"} {
  error "no llc_bank abstract loaded"
}
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Band, strips and channels
# The band and the strip under u_bank2 are set by their routing, and are the
# heights that the first global route measures.
set margin 1.080
set channel 10
set lower_channel 10
set band_height 60
set south_strip_height 100
set middle_strip_width 57
set notch_strip_height 25

# Stack the rows from the south edge
# The core keeps a margin of four rows inside the die on every edge, so that no
# rail or tap sits on the die's boundary.
set lower_bank_y [on_rows [expr {$margin + $south_strip_height}]]
set upper_row_y [on_rows [expr {$lower_bank_y + $bank_height + $lower_channel}]]
set band_bottom [expr {$upper_row_y + $bank_height}]
set die_height [on_rows [expr {$band_bottom + $band_height + $margin}]]
set core_width [up_to_sites [expr {3 * $bank_width + 2 * $channel}]]
set die_width [expr {$core_width + 2 * $margin}]

# Cut the notch under the east banks
# place_macro puts a bank's pins on the routing tracks, which can move it by up to
# half a track pitch, so the east column starts that much inside the core.
set bank_columns [list $margin \
  [expr {$margin + [up_to_sites [expr {$bank_width + $channel}]]}] \
  [expr {$die_width - $margin - $bank_width - 0.05}]]
set strip_west_x [expr {[lindex $bank_columns 0] + $bank_width + $channel}]
set notch_x [on_sites [expr {$strip_west_x + $middle_strip_width + $margin}]]
set notch_y [on_rows [expr {$upper_row_y - $notch_strip_height - $margin}]]

# Stand the clock-crossing FIFO pairs 30 um inside the notch's west edge
set fifo_x0 [on_sites [expr {$notch_x - $margin - 30}]]

# Outline polygons
set die_outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_outline [list $margin $margin \
  [expr {$notch_x - $margin}] $margin \
  [expr {$notch_x - $margin}] [expr {$notch_y + $margin}] \
  [expr {$die_width - $margin}] [expr {$notch_y + $margin}] \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]

# Region boxes for congestion reports, as {name x0 y0 x1 y1}
set lower_bank_top [expr {$lower_bank_y + $bank_height}]
set regions [list \
  [list north_band 0 $band_bottom $die_width $die_height] \
  [list south_strip 0 0 $notch_x $lower_bank_y] \
  [list middle_strip $strip_west_x $lower_bank_y $notch_x $upper_row_y] \
  [list notch_strip $notch_x $notch_y $die_width $upper_row_y] \
  [list west_channel 0 $lower_bank_top $strip_west_x $upper_row_y] \
  [list channel_0_1 [expr {[lindex $bank_columns 0] + $bank_width}] $upper_row_y \
    [lindex $bank_columns 1] $band_bottom] \
  [list channel_1_2 [expr {[lindex $bank_columns 1] + $bank_width}] $upper_row_y \
    [lindex $bank_columns 2] $band_bottom]]

# Keep-out around macros and banks
set macro_halo 2

# Hold the core-side memory logic in the south strip, under u_bank3's memory pins
# u_bank0's memory nets then drop straight south over u_bank3, and u_bank1's and
# u_bank2's come down the middle strip, so none of them needs the channel
# between u_bank0 and u_bank3. The rows just under u_bank3 are left to the
# buffers at its pins, because the placer keeps other cells out of a region.
set memory_pins_east [expr {[lindex $bank_columns 0] + 60}]
set memory_core_box [list $margin $margin [on_sites $memory_pins_east] [on_rows [expr {$lower_bank_y - 16}]]]

# Find the east end of the bank's north-edge pins
set north_pins_east 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set pin_box [$mterm getBBox]
  if {[$pin_box yMax] == [$bank_master getHeight]} {
    set north_pins_east [expr {max($north_pins_east, [ord::dbu_to_microns [$pin_box xMax]])}]
  }
}
if {$north_pins_east == 0} {
  error "no signal pins on the north edge of llc_bank"
}

# Hold u_bank0's and u_bank3's crossbar registers in the band above u_bank0
# u_bank3's request and response nets then cross u_bank0 straight north on M7,
# and the channel under u_bank0 carries only their vias.
set port_side_box [list [on_sites $margin] [on_rows $band_bottom] \
  [on_sites [expr {[lindex $bank_columns 0] + $bank_width}]] [on_rows [expr {$band_bottom + 30}]]]

# Split the fill data for u_bank3 and u_bank0 just under u_bank3's fill pins
# One buffer per bit drives both banks over u_bank3 on M7, because the Steiner
# tree of the four-bank broadcast would run the u_bank0 branch along the channel.
set fill_split_box [list [on_sites [expr {[lindex $bank_columns 0] + 30}]] [on_rows [expr {$lower_bank_y - 12}]] \
  [on_sites [expr {[lindex $bank_columns 0] + 64}]] [on_rows [expr {$lower_bank_y - 1}]]]
