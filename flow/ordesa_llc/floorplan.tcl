# Top-level floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/regions.tcl
load_stage ordesa_llc ""

# Make the L-shaped die
# The outline is a polygon with the southeast quarter cut away for the DRAM controller.
puts [format "Floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), band from y %.3f" \
  $die_width $die_height $notch_x $notch_y $band_bottom]
initialize_floorplan -site asap7sc7p5t \
  -die_area $die_outline \
  -core_area $core_outline
source $platform/openRoad/make_tracks.tcl

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

# Cut rows around the banks and macros and insert taps
# Row pieces under 14 um would get no tap, so they go.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width 14.0

# Keep a short row with a tap in each channel of the upper bank row
# The rows there are under 14 um and went with the others, which left no row
# at all over the banks' height. The sign-off's placement check counts rows
# by height and stops on such a band, so the channels keep rows of their own.
# A blockage beside the taps keeps logic out of them, so only taps and fill
# stand there.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set core_y0 [ord::microns_to_dbu $margin]
foreach channel {channel_0_1 channel_1_2} {
  lassign [lrange [lsearch -index 0 -inline $regions $channel] 1 end] x0 y0 x1 y1
  set row_x0 [ord::microns_to_dbu [up_to_sites [expr {$x0 + $macro_halo}]]]
  set sites [expr {([ord::microns_to_dbu [expr {$x1 - $macro_halo}]] - $row_x0) / $site_dbu}]
  set first [expr {int(ceil(double([ord::microns_to_dbu $y0] - $core_y0) / $row_dbu))}]
  set last [expr {int(floor(double([ord::microns_to_dbu $y1] - $core_y0) / $row_dbu)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$core_y0 + $index * $row_dbu}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ${channel}_row_$index $site $row_x0 $y $orient HORIZONTAL $sites $site_dbu
    set tap [odb::dbInst_create $block $tap_master ${channel}_tap_$index]
    $tap setOrient $orient
    $tap setLocation $row_x0 $y
    $tap setPlacementStatus FIRM
  }
  create_blockage -region [list [ord::dbu_to_microns [expr {$row_x0 + [$tap_master getWidth]}]] $y0 \
    [expr {$x1 - $macro_halo}] $y1]
  puts [format "Floorplan: %s keeps %d rows of %d sites" $channel [expr {$last - $first + 1}] $sites]
}

# Keep cells out of the channel between u_bank0 and u_bank3, east of the banks' pins
# A buffer there pulls a bank's net east along the channel, which has no room
# for east-west buses. The taps there go too, as nothing is placed there.
set west_channel_box [lrange [lsearch -index 0 -inline $regions west_channel] 1 end]
lset west_channel_box 0 [on_sites [expr {[lindex $bank_columns 0] + $north_pins_east + 2}]]
lassign [lmap value $west_channel_box { ord::microns_to_dbu $value }] x0 y0 x1 y1
foreach tap [instances_of TAPCELL_ASAP7_75t_R] {
  set box [$tap getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    odb::dbInst_destroy $tap
  }
}
create_blockage -region $west_channel_box

# Swap in scan flops
swap_scan_flops scan_en

source [file dirname [info script]]/pdn.tcl

check_macros
check_supplies {VDD VSS}
save_stage floorplan
