# Bank floorplan

source [file join [file dirname [info script]] setup.tcl]
load_stage $top ""

# Size the core
# The height holds two data macros stacked with a 3.5 um channel above and
# below and two rows between them. Abutted, the upper macro's lowest pin
# stood 48 nm from the lower macro's M4 obstruction, inside the wide-metal
# spacing. The width came from 53% starting utilization of the netlist at
# RTL freeze and is kept since, so the outline and the top's floorplan stay
# as frozen. A later netlist shows its own starting utilization here.
set core_width 117.504
set row_height 0.27
set die_margin 1.08
set data_master [[ord::get_db] findMaster fakeram_256x128]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set data_gap [expr {2 * $row_height}]
set core_height [expr {ceil((2 * $data_height + $data_gap + 2 * 3.5) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "Floorplan: synthesized area %.1f um2, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
  $synth_area $core_width $core_height [expr {100.0 * $synth_area / $core_width / $core_height}] \
  $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the data macros on the west and east edges
# Their pins are on the left edge, so the west pair is mirrored to face the
# datapath between the columns, as the east pair does unmirrored.
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_margin + $core_width}]
set core_y1 [expr {$die_margin + $core_height}]
set data_y0 [expr {$core_y0 + ($core_height - 2 * $data_height - $data_gap) / 2}]
set data_macros [instances_of fakeram_256x128]
if {[llength $data_macros] != 4} {
  error "Floorplan: expected 4 data macros, found [llength $data_macros]"
}
foreach inst $data_macros column {west west east east} level {0 1 0 1} {
  set y [expr {$data_y0 + $level * ($data_height + $data_gap)}]
  if {$column eq "west"} {
    place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $data_width}] $y] -orientation R0
  }
}

# Place the tag macros as a spine under the north edge
# Two back-to-back pairs, stacked, with pins facing west and east, so the way
# comparators sit on both sides between the spine and the data columns. The
# request pins above feed them through the input register.
set north_channel 12.0
set spine_x [expr {($core_x0 + $core_x1) / 2}]
set tag_master [[ord::get_db] findMaster fakeram_32x46]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set tag_macros [instances_of fakeram_32x46]
if {[llength $tag_macros] != 4} {
  error "Floorplan: expected 4 tag macros, found [llength $tag_macros]"
}
set tag_top [expr {$core_y1 - $north_channel}]
set tag_gap 1.0
foreach inst $tag_macros side {west east west east} level {1 1 2 2} {
  set y [expr {$tag_top - $level * $tag_height - ($level - 1) * $tag_gap}]
  if {$side eq "west"} {
    place_macro -macro_name [$inst getName] -location [list [expr {$spine_x - $tag_width}] $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $spine_x $y] -orientation MY
  }
}

# Place the check macro on the spine under the tags
# The SEC-DED logic that reads it sits beside the data word select, between
# the data columns.
set check_master [[ord::get_db] findMaster fakeram_256x64]
set check_width [expr {double([$check_master getWidth]) / $dbu}]
set check_height [expr {double([$check_master getHeight]) / $dbu}]
set check_macros [instances_of fakeram_256x64]
if {[llength $check_macros] != 1} {
  error "Floorplan: expected 1 check macro, found [llength $check_macros]"
}
set check_top [expr {$tag_top - 2 * $tag_height - $tag_gap - 4.0}]
place_macro -macro_name [[lindex $check_macros 0] getName] \
  -location [list [expr {$spine_x - $check_width / 2}] [expr {$check_top - $check_height}]] -orientation R0
foreach inst [concat $data_macros $tag_macros $check_macros] {
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and add taps
# Row pieces under 14 um would get no tap, so they go.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14.0

# Place pins by interface
# On the north edge, from west to east, come request and slot, then address,
# clock, reset, test and configuration over the spine, then responses and
# reports. The memory side takes the west half of the south edge, under the
# miss and refill logic.
set north_west [list 2.0 [expr {0.40 * $die_width}]]
set north_middle [list [expr {0.40 * $die_width}] [expr {0.60 * $die_width}]]
set north_east [list [expr {0.60 * $die_width}] [expr {$die_width - 2.0}]]
set south_west [list 2.0 [expr {0.5 * $die_width - 2.0}]]
set_io_pin_constraint -region top:[join $north_west -] -group -order \
  -pin_names [port_names {req_wdata* req_wstrb* req_write req_valid slot_valid slot_owner* req_tag*}]
set_io_pin_constraint -region top:[join $north_middle -] -group -order \
  -pin_names [port_names {req_addr* core_clk core_rst_n scan_en scan_in* scan_out* bank_ready cfg_inject* cfg_way_mask*}]
set_io_pin_constraint -region top:[join $north_east -] -group -order \
  -pin_names [port_names {hit_valid hit_owner* rsp_valid rsp_owner* rsp_error rsp_tag* rsp_data*}]
set_io_pin_constraint -region bottom:[join $south_west -] -group -order \
  -pin_names [port_names {mem_abort mem_grant mem_grant_write mem_grant_owner* miss_offer* wb_offer* wb_done_* mem_flit_valid mem_flit* fill_valid fill_entry* fill_last fill_error fill_data*}]
# Three M5 tracks between pins leave the top room to land its wires, and
# the 288 memory-side pins still fit the west half of the south edge.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks \
  -exclude left:* -exclude right:* \
  -exclude bottom:[expr {0.5 * $die_width}]-$die_width

# Swap in scan flops
swap_scan_flops scan_en

odb::dbDoubleProperty_create [ord::get_db_block] synthesized_area $synth_area
report_utilization
check_macros
save_stage floorplan
