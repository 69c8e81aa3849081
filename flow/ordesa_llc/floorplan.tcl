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
