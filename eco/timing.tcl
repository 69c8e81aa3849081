# ECO timing of one mode

source [file join [file dirname [info script]] corners.tcl]
set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)

# Time a saved stage in the mode at both corners
load_eco $eco_dir/$stage.odb $mode
read_corner_spefs $eco_dir/$stage
report_corners "$stage, $mode mode"
