# ECO start parasitics

source [file join [file dirname [info script]] corners.tcl]

# Extract the routed 870 MHz database and time it at 900 MHz
load_eco $eco_dir/start.odb func
write_corner_spefs $eco_dir/start
read_corner_spefs $eco_dir/start
report_corners start
