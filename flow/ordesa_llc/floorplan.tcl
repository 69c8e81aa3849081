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

# Swap in scan flops
swap_scan_flops scan_en

source [file dirname [info script]]/pdn.tcl

check_macros
check_supplies {VDD VSS}
save_stage floorplan
